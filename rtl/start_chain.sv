module start_chain #(
  parameter int SCAN_BYTES = 32
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // window flags at the feed, two cycles ahead of the lengths
  input  logic                    window_first,
  input  logic                    window_last,

  // lengths from len_decode
  input  logic                    len_valid,
  input  logic [4*SCAN_BYTES-1:0] len,

  // start bits of one window
  output logic                    start_valid,
  output logic                    start_first,
  output logic                    start_last,
  output logic [SCAN_BYTES-1:0]   start
);

  function automatic int mask_offset(input int entry);
    return 15 * entry - entry * (entry - 1) / 2;
  endfunction

  function automatic logic [14:0] decode_entry(input logic [3:0] entry);
    logic [14:0] hit;
    for (int value = 0; value < 15; value++) begin
      hit[value] = (entry == 4'(value));
    end
    return hit;
  endfunction

  function automatic logic [3:0] select_entry(input logic [14:0] hit, input logic [59:0] table_in);
    logic [3:0] chosen;
    chosen = 4'd0;
    for (int value = 0; value < 15; value++) begin
      chosen |= {4{hit[value]}} & table_in[4*value +: 4];
    end
    return chosen;
  endfunction

  function automatic logic [15:0] select_mask(input logic [14:0] hit, input logic [119:0] mask);
    logic [15:0] chosen;
    chosen = {1'b0, hit};
    for (int entry = 0; entry < 15; entry++) begin
      for (int position = entry + 1; position < 16; position++) begin
        chosen[position] |= hit[entry] & mask[mask_offset(entry)+position-entry-1];
      end
    end
    return chosen;
  endfunction

  // window flags through the length decoder
  logic feed_first;
  logic feed_last;
  logic len_first;
  logic len_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_first <= 1'b0;
      feed_last <= 1'b0;
      len_first <= 1'b0;
      len_last <= 1'b0;
    end else begin
      feed_first <= window_first;
      feed_last <= window_last;
      len_first <= feed_first;
      len_last <= feed_last;
    end
  end

  // candidates of the lower block
  logic [119:0] low_mask;
  logic [59:0]  low_exit;

  start_block u_low_block (
    .len  (len[63:0]),
    .mask (low_mask),
    .exit (low_exit)
  );

  logic         cand_valid;
  logic         cand_first;
  logic         cand_last;
  logic         cand_clk;
  logic [119:0] cand_low_mask;
  logic [59:0]  cand_low_exit;

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
      cand_first <= 1'b0;
      cand_last <= 1'b0;
    end else begin
      cand_valid <= len_valid;
      cand_first <= len_first;
      cand_last <= len_last;
    end
  end

  clock_gate u_cand_gate (
    .clk       (clk),
    .enable    (len_valid),
    .scan_en   (scan_en),
    .gated_clk (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    cand_low_mask <= low_mask;
    cand_low_exit <= low_exit;
  end

  // carry loop: a 15:1 select on the carry register, then the mask select
  logic [3:0]  carry;
  logic [3:0]  carry_in;
  logic [3:0]  carry_next;
  logic [14:0] low_hit;
  logic [SCAN_BYTES-1:0] start_next;

  assign carry_in = cand_first ? 4'd0 : carry;
  assign low_hit = decode_entry(carry_in);
  assign start_next[15:0] = select_mask(low_hit, cand_low_mask);

  if (SCAN_BYTES == 16) begin : g_one_block
    assign carry_next = select_entry(low_hit, cand_low_exit);
  end else begin : g_two_blocks
    logic [119:0] high_mask;
    logic [59:0]  high_exit;
    logic [119:0] cand_high_mask;
    logic [59:0]  cand_high_exit;
    logic [14:0]  high_hit;

    start_block u_high_block (
      .len  (len[127:64]),
      .mask (high_mask),
      .exit (high_exit)
    );

    always_ff @(posedge cand_clk) begin
      cand_high_mask <= high_mask;
      cand_high_exit <= high_exit;
    end

    // the upper block is entered where the lower block exits; only the first
    // window's carry is used, so the carry path here is not a loop
    assign high_hit = decode_entry(select_entry(low_hit, cand_low_exit));
    assign start_next[31:16] = select_mask(high_hit, cand_high_mask);
    assign carry_next = select_entry(high_hit, cand_high_exit);
  end

  // start registers
  logic start_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_valid <= 1'b0;
      start_first <= 1'b0;
      start_last <= 1'b0;
    end else begin
      start_valid <= cand_valid;
      start_first <= cand_first;
      start_last <= cand_last;
    end
  end

  clock_gate u_start_gate (
    .clk       (clk),
    .enable    (cand_valid),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    start <= start_next;
    carry <= carry_next;
  end

endmodule
