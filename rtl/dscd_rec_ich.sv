// Indexed color history: 32 pixels, read and updated in the reconstruction cycle with selects decoded a cycle ahead.
module dscd_rec_ich (
  input  logic        clk,
  input  logic [31:0] black,              // cleared entry

  // STAGE 1
  input  logic        s1_ich,             // group coded in ICH mode
  input  logic        s1_clear,           // history cleared before this group
  input  logic [14:0] s1_index,           // pixel k at [5k+4:5k]

  // STAGE 2
  input  logic        s2_valid,
  output logic [95:0] s2_lookup,          // entry of each pixel's index
  input  logic [95:0] recon               // pixels of the group in stage 2
);

  localparam int SIZE = 32;

  // STAGE 1: SELECT DECODE
  // An ICH group moves its distinct entries to the front, newest pixel first. Entry m of the
  // rest moves down by the number of moved entries above it, so the new entry j takes the old
  // entry j - t for the single t in 0..3 that fits. A P-mode group shifts everything by three.
  logic [SIZE-1:0] s2_select [3];         // lookup of pixel k, one-hot
  logic [3:0]      s2_shift [SIZE];       // new entry j takes old entry j - t, one-hot in t
  logic [2:0]      s2_moved [3];          // new entry j < 3 takes the lookup of pixel k
  logic            s2_push;
  logic            s2_clear;

  always_ff @(posedge clk) begin
    logic [4:0] index [3];
    logic       repeat1;
    logic       repeat0;
    logic [1:0] moved_count;
    logic [1:0] above [SIZE];
    logic       used [SIZE];

    for (int k = 0; k < 3; k++) begin
      index[k] = s1_index[5 * k +: 5];
    end
    repeat1 = index[1] == index[2];
    repeat0 = index[0] == index[1] || index[0] == index[2];
    moved_count = 2'd1 + 2'(!repeat1) + 2'(!repeat0);

    for (int m = 0; m < SIZE; m++) begin
      used[m] = index[0] == 5'(m) || index[1] == 5'(m) || index[2] == 5'(m);
      above[m] = 2'(index[2] > 5'(m)) + 2'(!repeat1 && index[1] > 5'(m)) + 2'(!repeat0 && index[0] > 5'(m));
    end

    for (int k = 0; k < 3; k++) begin
      s2_select[k] <= s1_clear ? '0 : SIZE'(1) << index[k];
    end

    for (int j = 0; j < SIZE; j++) begin
      for (int t = 0; t < 4; t++) begin
        if (t > j || s1_clear) begin
          s2_shift[j][t] <= 1'b0;
        end else if (!s1_ich) begin
          s2_shift[j][t] <= t == 3;
        end else begin
          s2_shift[j][t] <= above[j - t] == 2'(t) && !used[j - t];
        end
      end
    end

    s2_moved[0] <= {s1_ich, 1'b0, 1'b0};
    s2_moved[1] <= {1'b0, s1_ich && !repeat1, s1_ich && repeat1 && !repeat0};
    s2_moved[2] <= {1'b0, 1'b0, s1_ich && moved_count == 2'd3};
    s2_push <= !s1_ich;
    s2_clear <= s1_clear;
  end

  // HISTORY
  logic [31:0] entry [SIZE];

  // STAGE 2: LOOKUP
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [31:0] value;
      value = s2_clear ? black : '0;
      for (int j = 0; j < SIZE; j++) begin
        value = value | (s2_select[k][j] ? entry[j] : '0);
      end
      s2_lookup[32 * k +: 32] = value;
    end
  end

  // STAGE 2: UPDATE
  always_ff @(posedge clk) begin
    if (s2_valid) begin
      for (int j = 0; j < SIZE; j++) begin
        logic [31:0] value;
        value = (s2_clear && (j >= 3 || !s2_push)) ? black : '0;
        for (int t = 0; t < 4; t++) begin
          if (t <= j) begin
            value = value | (s2_shift[j][t] ? entry[j - t] : '0);
          end
        end
        if (j < 3) begin
          value = value | (s2_push ? recon[32 * (2 - j) +: 32] : '0);
          for (int k = 0; k < 3; k++) begin
            value = value | (s2_moved[j][k] ? s2_lookup[32 * k +: 32] : '0);
          end
        end
        entry[j] <= value;
      end
    end
  end

endmodule
