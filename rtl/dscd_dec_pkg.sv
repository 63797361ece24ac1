// Types shared by the decoder front-end units.
package dscd_dec_pkg;

  // SIZES
  localparam int QUEUE_WORDS = 8;             // mux words queued behind the window

  // RATE BUFFER POSITION
  // The row and macro of a unit are kept beside its 16-bit count, because the
  // count wraps at 2^16, which is no multiple of 3.
  typedef struct packed {
    logic [15:0] count;
    logic [1:0]  macro;
    logic [5:0]  row;
  } unit_position_t;

  // SLICE LINE
  typedef struct packed {
    logic [2:0]     slice_context;
    logic [3:0]     slice;
    logic [15:0]    line;                      // line inside the slice
    logic           first_line;
    logic           same_slice;                // previous line of this decoder was the same slice
    logic           extend;                    // chunk continues the previous one in one stream
    logic           stream_end;                // no later chunk continues this stream
    unit_position_t start;
    logic [2:0]     start_byte;
    logic [15:0]    end_count;
    logic [2:0]     end_byte;
    logic [15:0]    bytes;
  } line_t;

  // Position arithmetic for a unit count step of up to 2^14 - 1.
  function automatic unit_position_t position_add(input unit_position_t position, input logic [13:0] step);
    logic [14:0] total;
    logic [1:0]  macro;
    logic [14:0] whole;
    logic [5:0]  rows;
    total = 15'(position.macro) + 15'(step);
    macro = 2'(total % 15'd3);
    whole = total - 15'(macro);
    // Exact division by 3 modulo 64, since 3 x 43 = 1 modulo 64.
    rows = 6'(whole * 15'd43);
    position_add.count = position.count + 16'(step);
    position_add.macro = macro;
    position_add.row = position.row + rows;
  endfunction

endpackage
