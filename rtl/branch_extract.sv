module branch_extract #(
  parameter int SCAN_BYTES = 32
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // per byte from len_decode
  input  logic                     branch_valid,
  input  logic [4*SCAN_BYTES-1:0]  len,
  input  logic [3*SCAN_BYTES-1:0]  branch_type,
  input  logic [16*SCAN_BYTES-1:0] branch_offset,

  // start bits from start_chain
  input  logic                     start_valid,
  input  logic                     start_first,
  input  logic                     start_last,
  input  logic [SCAN_BYTES-1:0]    start,

  // all four chunks of a line, in the cycle of its last window
  output logic                     marks_valid,
  output logic [251:0]             mark_body,
  output logic [7:0]               slot_parity
);

  localparam int CHUNKS = SCAN_BYTES / 16;
  localparam int HELD = 4 - CHUNKS;
  localparam int FIELD = 23;

  // per byte record: type, end in the chunk and offset, as they stand in a mark
  logic [SCAN_BYTES-1:0]   own_branch;
  logic [SCAN_BYTES-1:0]   cross_branch;
  logic [FIELD-1:0]        field [SCAN_BYTES];
  logic [SCAN_BYTES-1:0]   field_parity;

  // the start bits come two cycles after the lengths, so the decoder outputs wait a cycle here
  logic                     decode_valid;
  logic                     decode_clk;
  logic [4*SCAN_BYTES-1:0]  decode_len;
  logic [3*SCAN_BYTES-1:0]  decode_type;
  logic [16*SCAN_BYTES-1:0] decode_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= branch_valid;
    end
  end

  clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (branch_valid),
    .scan_en   (scan_en),
    .gated_clk (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_len <= len;
    decode_type <= branch_type;
    decode_offset <= branch_offset;
  end

  // records aligned with the start bits; each carries its own parity so that the
  // pack needs no wide XOR after the select
  logic record_clk;

  clock_gate u_record_gate (
    .clk       (clk),
    .enable    (decode_valid),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  for (genvar position = 0; position < SCAN_BYTES; position++) begin : g_record
    logic [4:0]       last_byte;
    logic [2:0]       kind;
    logic             is_branch;
    logic [FIELD-1:0] record;

    assign last_byte = 5'(position % 16) + 5'(decode_len[4*position +: 4]) - 5'd1;
    assign kind = decode_type[3*position +: 3];
    assign is_branch = (kind != 3'd0);
    assign record = {decode_offset[16*position +: 16], last_byte[3:0], kind};

    always_ff @(posedge record_clk) begin
      own_branch[position] <= is_branch & ~last_byte[4];
      cross_branch[position] <= is_branch & last_byte[4];
      field[position] <= record;
      field_parity[position] <= ^record;
    end
  end

  // branch that ends in the first chunk of the next window
  logic             carried_valid;
  logic [FIELD-1:0] carried_field;
  logic             carried_parity;

  // candidates per chunk: the branch from the chunk before, then each byte in order
  logic [16:0]      candidate [CHUNKS];
  logic [FIELD-1:0] candidate_field [CHUNKS][17];
  logic [16:0]      candidate_parity [CHUNKS];
  logic             leaving_valid [CHUNKS];
  logic [FIELD-1:0] leaving_field [CHUNKS];
  logic             leaving_parity [CHUNKS];

  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_leaving
    always_comb begin
      leaving_valid[chunk] = 1'b0;
      leaving_field[chunk] = '0;
      leaving_parity[chunk] = 1'b0;
      for (int byte_index = 16 * chunk; byte_index < 16 * chunk + 16; byte_index++) begin
        logic hit;
        hit = start[byte_index] & cross_branch[byte_index];
        leaving_valid[chunk] |= hit;
        leaving_field[chunk] |= {FIELD{hit}} & field[byte_index];
        leaving_parity[chunk] |= hit & field_parity[byte_index];
      end
    end
  end

  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_candidate
    // a branch past byte 63 is not marked, so a line's first window takes nothing carried
    if (chunk == 0) begin : g_carried
      assign candidate[chunk][0] = carried_valid & ~start_first;
      assign candidate_field[chunk][0] = carried_field;
      assign candidate_parity[chunk][0] = carried_parity;
    end else begin : g_inside
      assign candidate[chunk][0] = leaving_valid[chunk-1];
      assign candidate_field[chunk][0] = leaving_field[chunk-1];
      assign candidate_parity[chunk][0] = leaving_parity[chunk-1];
    end

    for (genvar position = 0; position < 16; position++) begin : g_own
      assign candidate[chunk][position+1] = start[16*chunk+position] & own_branch[16*chunk+position];
      assign candidate_field[chunk][position+1] = field[16*chunk+position];
      assign candidate_parity[chunk][position+1] = field_parity[16*chunk+position];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      carried_valid <= 1'b0;
    end else if (start_valid) begin
      carried_valid <= leaving_valid[CHUNKS-1];
    end
  end

  logic start_clk;

  clock_gate u_start_gate (
    .clk       (clk),
    .enable    (start_valid),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    carried_field <= leaving_field[CHUNKS-1];
    carried_parity <= leaving_parity[CHUNKS-1];
  end

  // first two candidates and overflow, from prefix counts saturating at two
  logic [64:0] chunk_marks [CHUNKS];

  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_select
    logic [16:0]      any_before;
    logic [16:0]      two_before;
    logic [16:0]      pick_first;
    logic [16:0]      pick_second;
    logic             overflow;
    logic [FIELD-1:0] mark_first;
    logic [FIELD-1:0] mark_second;
    logic             parity_first;
    logic             parity_second;

    always_comb begin
      logic [16:0] at_least_one;
      logic [16:0] at_least_two;
      at_least_one = candidate[chunk];
      at_least_two = '0;
      for (int distance = 1; distance < 17; distance = distance * 2) begin
        logic [16:0] one_next;
        logic [16:0] two_next;
        one_next = at_least_one;
        two_next = at_least_two;
        for (int position = distance; position < 17; position++) begin
          one_next[position] = at_least_one[position] | at_least_one[position-distance];
          two_next[position] = at_least_two[position] | at_least_two[position-distance]
                               | (at_least_one[position] & at_least_one[position-distance]);
        end
        at_least_one = one_next;
        at_least_two = two_next;
      end
      any_before = {at_least_one[15:0], 1'b0};
      two_before = {at_least_two[15:0], 1'b0};
    end

    assign pick_first = candidate[chunk] & ~any_before;
    assign pick_second = candidate[chunk] & any_before & ~two_before;
    assign overflow = |(candidate[chunk] & two_before);

    always_comb begin
      mark_first = '0;
      mark_second = '0;
      parity_first = 1'b0;
      parity_second = 1'b0;
      for (int position = 0; position < 17; position++) begin
        mark_first |= {FIELD{pick_first[position]}} & candidate_field[chunk][position];
        mark_second |= {FIELD{pick_second[position]}} & candidate_field[chunk][position];
        parity_first |= pick_first[position] & candidate_parity[chunk][position];
        parity_second |= pick_second[position] & candidate_parity[chunk][position];
      end
    end

    assign chunk_marks[chunk] = {parity_second, parity_first, overflow, mark_second, mark_first, start[16*chunk +: 16]};
  end

  // chunks of the earlier windows wait for the last one
  logic [65*CHUNKS-1:0] current;
  logic [65*HELD-1:0]   held;
  logic                 hold_clk;
  logic [65*4-1:0]      line_marks;

  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_current
    assign current[65*chunk +: 65] = chunk_marks[chunk];
  end

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (start_valid & ~start_last),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  if (HELD == CHUNKS) begin : g_hold_one
    always_ff @(posedge hold_clk) begin
      held <= current;
    end
  end else begin : g_hold_shift
    always_ff @(posedge hold_clk) begin
      held <= {current, held[65*HELD-1:65*CHUNKS]};
    end
  end

  assign line_marks = {current, held};
  assign marks_valid = start_valid & start_last;

  for (genvar chunk = 0; chunk < 4; chunk++) begin : g_out
    assign mark_body[63*chunk +: 63] = line_marks[65*chunk +: 63];
    assign slot_parity[2*chunk +: 2] = line_marks[65*chunk+63 +: 2];
  end

endmodule
