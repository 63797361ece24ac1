// APB register slave with the working settings, control pulses, status, errors and interrupt.
module dscd_apb
  import dscd_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [11:0]         paddr,
  input  logic                psel,
  input  logic                penable,
  input  logic                pwrite,
  input  logic [31:0]         pwdata,
  output logic [31:0]         prdata,
  output logic                pready,
  output logic                pslverr,
  output logic                irq,
  output logic [PPS_BITS-1:0] pps_work,
  output logic [2:0]          format_work,
  output logic [63:0]         timing_work,
  output logic                commit_pulse,
  input  logic                commit_busy,
  output logic                snapshot_pulse,
  input  logic                snapshot_busy,
  output logic                clear_pulse,
  input  logic [255:0]        counters,
  input  logic                dsc_cfg_valid,
  input  logic                pix_cfg_valid,
  input  logic [5:0]          err_event
);

  localparam logic [31:0] ID_VALUE = 32'h4453_4344;
  localparam int PPS_WORDS = PPS_BITS / 32;

  // word offsets (paddr / 4)
  localparam logic [9:0] OUT_FORMAT = 10'h020;
  localparam logic [9:0] PIX_TIMING0 = 10'h021;
  localparam logic [9:0] PIX_TIMING1 = 10'h022;
  localparam logic [9:0] PIX_TIMING2 = 10'h023;
  localparam logic [9:0] CTRL = 10'h040;
  localparam logic [9:0] STATUS = 10'h041;
  localparam logic [9:0] ERROR = 10'h042;
  localparam logic [9:0] IRQ_ENABLE = 10'h043;
  localparam logic [9:0] COUNTER_FIRST = 10'h044;
  localparam logic [9:0] COUNTER_LAST = 10'h04B;
  localparam logic [9:0] ID = 10'h050;
  localparam logic [9:0] CAPS = 10'h051;

  logic [9:0]  word;
  logic        access;
  logic        write;
  logic        read;
  logic        is_pps;
  logic        is_setting;
  logic        is_counter;
  logic        is_read_only;
  logic        mapped;
  logic        aligned;
  logic        setting_refused;
  logic        control_refused;
  logic [15:0] line_delay;
  logic [11:0] hsync_width;
  logic [11:0] v_start;
  logic [11:0] vsync_lines;
  logic [5:0]  error_flags;
  logic [5:0]  irq_enable;
  logic [1:0]  valid_sync;
  logic [2:0]  counter_index;
  logic [31:0] read_value;

  // DECODE
  // Every register is a whole word, so a misaligned address is treated as unmapped.
  assign word = paddr[11:2];
  assign aligned = paddr[1:0] == 2'b00;
  assign access = psel & penable & rst_n;
  assign write = access & pwrite & aligned;
  assign read = psel & ~pwrite & aligned;

  assign is_pps = word < 10'(PPS_WORDS);
  assign is_setting = is_pps | (word >= OUT_FORMAT && word <= PIX_TIMING2);
  assign is_counter = word >= COUNTER_FIRST && word <= COUNTER_LAST;
  assign is_read_only = is_counter | (word == STATUS) | (word == ID) | (word == CAPS);
  assign mapped = aligned & (is_setting | is_read_only | (word == CTRL) | (word == ERROR) | (word == IRQ_ENABLE));

  // REFUSED REQUESTS
  assign setting_refused = is_setting & commit_busy;
  assign control_refused = (word == CTRL) & ((pwdata[0] & commit_busy) | (|pwdata[2:1] & snapshot_busy));

  // Wait states while the pclk logic is in reset, so an access right after presetn is held, not lost.
  assign pready = rst_n;
  assign pslverr = access & (~mapped | (pwrite & (is_read_only | setting_refused | control_refused)));

  // CONTROL PULSES
  // Each CTRL bit is taken or refused on its own, and a refused bit only raises pslverr.
  assign commit_pulse = write & (word == CTRL) & pwdata[0] & ~commit_busy;
  assign snapshot_pulse = write & (word == CTRL) & pwdata[1] & ~snapshot_busy;
  assign clear_pulse = write & (word == CTRL) & pwdata[2] & ~snapshot_busy;

  // WORKING SETTINGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pps_work <= '0;
      format_work <= '0;
      line_delay <= '0;
      hsync_width <= '0;
      v_start <= '0;
      vsync_lines <= '0;
    end else if (write && !commit_busy) begin
      for (int index = 0; index < PPS_WORDS; index++) begin
        if (word == 10'(index)) begin
          pps_work[32 * index +: 32] <= pwdata;
        end
      end
      if (word == OUT_FORMAT) begin
        format_work <= pwdata[2:0];
      end
      if (word == PIX_TIMING0) begin
        line_delay <= pwdata[15:0];
      end
      if (word == PIX_TIMING1) begin
        hsync_width <= pwdata[11:0];
        v_start <= pwdata[27:16];
      end
      if (word == PIX_TIMING2) begin
        vsync_lines <= pwdata[11:0];
      end
    end
  end

  assign timing_work = {12'd0, vsync_lines, v_start, hsync_width, line_delay};

  // ERRORS AND INTERRUPT
  // An event and a write of 1 to the same bit at one edge leave the bit set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= '0;
      irq_enable <= '0;
    end else begin
      if (write && word == ERROR) begin
        error_flags <= (error_flags & ~pwdata[5:0]) | err_event;
      end else begin
        error_flags <= error_flags | err_event;
      end
      if (write && word == IRQ_ENABLE) begin
        irq_enable <= pwdata[5:0];
      end
    end
  end

  assign irq = |(error_flags & irq_enable);

  // STATUS FROM THE DESTINATIONS
  dscd_sync #(
    .WIDTH (2)
  ) u_valid_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({pix_cfg_valid, dsc_cfg_valid}),
    .q     (valid_sync)
  );

  // READ DATA
  assign counter_index = 3'(word - COUNTER_FIRST);

  always_comb begin
    read_value = '0;
    if (is_pps) begin
      read_value = pps_work[32 * word[4:0] +: 32];
    end
    if (is_counter) begin
      read_value = counters[32 * counter_index +: 32];
    end
    case (word)
      OUT_FORMAT: read_value = {29'd0, format_work};
      PIX_TIMING0: read_value = {16'd0, line_delay};
      PIX_TIMING1: read_value = {4'd0, v_start, 4'd0, hsync_width};
      PIX_TIMING2: read_value = {20'd0, vsync_lines};
      STATUS: read_value = {28'd0, valid_sync, snapshot_busy, commit_busy};
      ERROR: read_value = {26'd0, error_flags};
      IRQ_ENABLE: read_value = {26'd0, irq_enable};
      ID: read_value = ID_VALUE;
      CAPS: read_value = {24'd0, 4'd2, 4'(SLICE_CONTEXTS)};
      default: ;
    endcase
  end

  assign prdata = read ? read_value : '0;

endmodule
