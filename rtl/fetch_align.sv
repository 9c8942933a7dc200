module fetch_align (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         scan_en,

  // fetch port, port_ready is the ready seen outside
  input  logic         fetch_valid,
  input  logic         port_ready,
  input  logic [9:0]   fetch_line,
  input  logic [9:0]   fetch_next_line,
  input  logic [47:0]  fetch_addr,

  // request to mark_banks
  output logic         req_valid,
  output logic [9:0]   req_line,
  output logic [9:0]   req_next_line,
  output logic [1:0]   req_chunk,

  // read return from mark_banks
  input  logic         rd_valid,
  input  logic [63:0]  rd_word0,
  input  logic [63:0]  rd_word1,
  input  logic [1:0]   rd_chunk_ok,

  // marks to the decoder
  output logic         mark_valid,
  output logic [1:0]   mark_chunk_valid,
  output logic [31:0]  mark_start,
  output logic [1:0]   mark_overflow,
  output logic [11:0]  mark_br_type,
  output logic [19:0]  mark_br_end,
  output logic [191:0] mark_br_target
);

  // request register
  logic        accept;
  logic        request_clk;
  logic [4:0][47:0] address;
  logic [47:0] request_address;

  assign accept = fetch_valid & port_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= accept;
    end
  end

  clock_gate u_request_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_line <= fetch_line;
    req_next_line <= fetch_next_line;
    request_address <= fetch_addr;
  end

  assign address[0] = request_address;

  assign req_chunk = address[0][5:4];

  // fetch address carried beside the read, edges 1 to 4
  logic [3:0] carry_valid;

  assign carry_valid[0] = req_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_valid[3:1] <= '0;
    end else begin
      carry_valid[3:1] <= carry_valid[2:0];
    end
  end

  for (genvar stage = 1; stage <= 3; stage++) begin : g_carry
    logic        carry_clk;
    logic [47:0] address_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (carry_valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (carry_clk)
    );

    always_ff @(posedge carry_clk) begin
      address_q <= address[stage-1];
    end

    assign address[stage] = address_q;
  end

  // last carry stage, with the upper target bits for a low sum that carries
  // or borrows already formed, to keep the increments off the read return path
  logic        last_clk;
  logic [47:0] last_address;
  logic [31:0] upper_up;
  logic [31:0] upper_down;

  clock_gate u_last_gate (
    .clk       (clk),
    .enable    (carry_valid[3]),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_address <= address[3];
    upper_up <= address[3][47:16] + 32'd1;
    upper_down <= address[3][47:16] - 32'd1;
  end

  assign address[4] = last_address;

  logic [3:0]  fetch_byte;
  logic [31:0] upper;

  assign fetch_byte = address[4][3:0];
  assign upper = address[4][47:16];

  // mask, slots and targets
  logic [15:0]  start_mask;
  logic [31:0]  start_next;
  logic [1:0]   overflow_next;
  logic [11:0]  type_next;
  logic [19:0]  end_next;
  logic [191:0] target_next;

  assign start_mask = 16'hFFFF << fetch_byte;

  for (genvar chunk = 0; chunk < 2; chunk++) begin : g_chunk
    logic [62:0] word;
    logic        chunk_ok;

    assign word = chunk ? rd_word1[62:0] : rd_word0[62:0];
    assign chunk_ok = rd_chunk_ok[chunk];

    if (chunk == 0) begin : g_masked
      assign start_next[15:0] = {16{chunk_ok}} & word[15:0] & start_mask;
    end else begin : g_whole
      assign start_next[31:16] = {16{chunk_ok}} & word[15:0];
    end

    assign overflow_next[chunk] = chunk_ok & word[62];

    for (genvar mark = 0; mark < 2; mark++) begin : g_mark
      localparam int SLOT = 2 * chunk + mark;

      logic [2:0]  branch_type;
      logic [3:0]  branch_end;
      logic [15:0] offset;
      logic        shown;
      logic        direct;
      logic [4:0]  block0;
      logic [4:0]  block1 [2];
      logic [4:0]  block2 [2];
      logic        carry1;
      logic        carry2;
      logic [15:0] low_sum;
      logic [31:0] upper_pick;

      assign branch_type = word[16 + 23 * mark +: 3];
      assign branch_end = word[19 + 23 * mark +: 4];
      assign offset = word[23 + 23 * mark +: 16];

      if (chunk == 0) begin : g_first
        assign shown = chunk_ok & (branch_type != 3'd0) & (branch_end >= fetch_byte);
      end else begin : g_second
        assign shown = chunk_ok & (branch_type != 3'd0);
      end

      assign direct = shown & (branch_type >= 3'd1) & (branch_type <= 3'd3);

      // 16-bit add in 4-bit carry-select blocks; the chunk step is the carry into bit 4
      assign block0 = {1'b0, address[4][7:4]} + {1'b0, offset[7:4]} + 5'(chunk);
      assign block1[0] = {1'b0, address[4][11:8]} + {1'b0, offset[11:8]};
      assign block1[1] = {1'b0, address[4][11:8]} + {1'b0, offset[11:8]} + 5'd1;
      assign block2[0] = {1'b0, address[4][15:12]} + {1'b0, offset[15:12]};
      assign block2[1] = {1'b0, address[4][15:12]} + {1'b0, offset[15:12]} + 5'd1;
      assign carry1 = block0[4] ? block1[1][4] : block1[0][4];
      assign carry2 = carry1 ? block2[1][4] : block2[0][4];
      assign low_sum[3:0] = offset[3:0];
      assign low_sum[7:4] = block0[3:0];
      assign low_sum[11:8] = block0[4] ? block1[1][3:0] : block1[0][3:0];
      assign low_sum[15:12] = carry1 ? block2[1][3:0] : block2[0][3:0];

      // the upper bits move by the carry out less the offset sign
      always_comb begin
        if (carry2 & ~offset[15]) begin
          upper_pick = upper_up;
        end else if (~carry2 & offset[15]) begin
          upper_pick = upper_down;
        end else begin
          upper_pick = upper;
        end
      end

      assign type_next[3*SLOT +: 3] = shown ? branch_type : 3'd0;
      assign end_next[5*SLOT +: 5] = shown ? {1'(chunk), branch_end} : 5'd0;
      assign target_next[48*SLOT +: 48] = direct ? {upper_pick, low_sum} : 48'd0;
    end
  end

  // output register
  logic output_clk;

  // the valid register also clears at the edge that samples the reset pin low
  always_ff @(posedge clk) begin
    if (rst | port_rst) begin
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= rd_valid;
    end
  end

  // the outputs hold through a reset, so a result arriving at its first edge is not loaded
  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (rd_valid & ~rst),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    mark_chunk_valid <= rd_chunk_ok;
    mark_start <= start_next;
    mark_overflow <= overflow_next;
    mark_br_type <= type_next;
    mark_br_end <= end_next;
    mark_br_target <= target_next;
  end

endmodule
