`timescale 1ns / 1ps

// Compressed-stream source for the din port, with random idle cycles.
module dscd_tb_stream #(
  parameter int DEPTH = 32768
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic [127:0] din_data,
  output logic         din_valid,
  output logic         din_sop,
  input  logic         din_ready
);

  logic [127:0] words [DEPTH];

  // CONTROL FROM THE BENCH
  int          gap_percent;               // chance of an idle cycle before a word
  bit          hold;                      // no new word while set
  bit          expect_not_ready;          // din_ready must stay low
  int unsigned random_state;

  // PICTURE QUEUE
  int queue_base[$];
  int queue_count[$];
  bit queue_sop[$];
  int queue_stray[$];
  int base;
  int count;
  int index;
  bit active;
  bit marked;                             // din_sop on the first word
  int stray;                              // word that carries a din_sop out of place

  // RESULTS
  int accepted;
  int stall_cycles;                       // cycles with a word offered and not taken
  int pictures_started;
  int errors;
  realtime reset_fall;
  bit ready_seen;
  bit transferred;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    din_data = '0;
    din_valid = 1'b0;
    din_sop = 1'b0;
    gap_percent = 0;
    hold = 1'b0;
    expect_not_ready = 1'b0;
    base = 0;
    count = 0;
    index = 0;
    active = 1'b0;
    marked = 1'b1;
    stray = -1;
    accepted = 0;
    stall_cycles = 0;
    pictures_started = 0;
    errors = 0;
    reset_fall = 0.0;
    ready_seen = 1'b0;
    transferred = 1'b0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL din: %s at %0t", message, $realtime);
  endtask

  // LOADING
  task automatic load(input string path, input int first, input int length);
    for (int i = first; i < first + length + 1 && i < DEPTH; i++)
      words[i] = {4{32'hDEAD_BEEF}};
    $readmemh(path, words, first);
    if (words[first + length - 1] == {4{32'hDEAD_BEEF}}) begin
      fail($sformatf("%s holds fewer than %0d words", path, length));
    end
  endtask

  task automatic push(input int first, input int length, input bit sop = 1'b1, input int sop_at = -1);
    queue_base.push_back(first);
    queue_count.push_back(length);
    queue_sop.push_back(sop);
    queue_stray.push_back(sop_at);
  endtask

  // Drop the picture in flight and everything queued, as a source does when the link resets.
  task automatic flush();
    queue_base.delete();
    queue_count.delete();
    queue_sop.delete();
    queue_stray.delete();
    active = 1'b0;
    din_valid = 1'b0;
    din_sop = 1'b0;
  endtask

  function automatic bit busy();
    return active || queue_base.size() != 0;
  endfunction

  // din_ready must fall with the reset. A reset that falls in the same time step as a
  // falling edge is judged from the next one, since the order of the two is not defined.
  always @(negedge rst_n)
    reset_fall = $realtime;

  // HANDSHAKE
  // Inputs change at the falling edge. A word moved at the rising edge just past when
  // valid was high and ready was seen high at the falling edge before it.
  always @(negedge clk) begin
    transferred = din_valid && ready_seen;
    ready_seen = din_ready;

    if (!rst_n && $realtime > reset_fall && din_ready)
      fail("din_ready high during dsc reset");
    if (expect_not_ready && din_ready)
      fail("din_ready high before the settings are valid");

    if (din_valid && !transferred)
      stall_cycles++;

    if (transferred) begin
      if (index == 0)
        pictures_started++;
      accepted++;
      index++;
      if (index == count)
        active = 1'b0;
    end

    if (!active && queue_base.size() != 0) begin
      base = queue_base.pop_front();
      count = queue_count.pop_front();
      marked = queue_sop.pop_front();
      stray = queue_stray.pop_front();
      index = 0;
      active = 1'b1;
    end

    // Idle cycles carry random data, which must be ignored.
    if (!active) begin
      din_valid = 1'b0;
      din_sop = 1'b0;
      din_data = {next_random(), next_random(), next_random(), next_random()};
    end else if (!din_valid || transferred) begin
      if (hold || (next_random() % 100) < gap_percent) begin
        din_valid = 1'b0;
        din_sop = 1'b0;
        din_data = {next_random(), next_random(), next_random(), next_random()};
      end else begin
        din_valid = 1'b1;
        din_data = words[base + index];
        din_sop = (marked && index == 0) || index == stray;
      end
    end
  end

endmodule
