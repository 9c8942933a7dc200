module len_decode #(
  parameter int SCAN_BYTES = 32
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         in_valid,
  input  logic [8*(SCAN_BYTES+14)-1:0] in_bytes,
  output logic                         len_valid,
  output logic [4*SCAN_BYTES-1:0]      len,
  output logic                         branch_valid,
  output logic [3*SCAN_BYTES-1:0]      branch_type,
  output logic [16*SCAN_BYTES-1:0]     branch_offset
);

  localparam int BYTES = SCAN_BYTES + 14;
  localparam int PADDED = BYTES + 6;

  // bytes past the lookahead read as zero. a length that reaches them is over 15 and capped, so their value never shows.
  logic [8*PADDED-1:0] padded;

  assign padded = {48'd0, in_bytes};

  // classes of every byte
  logic [PADDED-1:0]   legacy_prefix;
  logic [PADDED-1:0]   rex;
  logic [PADDED-1:0]   rex_w;
  logic [PADDED-1:0]   operand_prefix;
  logic [PADDED-1:0]   address_prefix;
  logic [PADDED-1:0]   one_modrm;
  logic [PADDED-1:0]   one_imm8;
  logic [PADDED-1:0]   one_imm16;
  logic [PADDED-1:0]   one_imm24;
  logic [PADDED-1:0]   one_imm32;
  logic [PADDED-1:0]   one_immz;
  logic [PADDED-1:0]   one_moffs;
  logic [PADDED-1:0]   one_imm64;
  logic [PADDED-1:0]   one_group3_byte;
  logic [PADDED-1:0]   one_group3_word;
  logic [PADDED-1:0]   two_modrm;
  logic [PADDED-1:0]   two_imm8;
  logic [PADDED-1:0]   two_register;
  logic [PADDED-1:0]   two_rel32;
  logic [PADDED-1:0]   vector_imm8;
  logic [PADDED-1:0]   vector_no_modrm;
  logic [3*PADDED-1:0] modrm_length;

  for (genvar position = 0; position < PADDED; position++) begin : g_class
    logic [7:0] next_value;

    if (position + 1 < PADDED) begin : g_next
      assign next_value = padded[8*position+8 +: 8];
    end else begin : g_last
      assign next_value = 8'd0;
    end

    byte_class u_class (
      .value           (padded[8*position +: 8]),
      .next_value      (next_value),
      .legacy_prefix   (legacy_prefix[position]),
      .rex             (rex[position]),
      .rex_w           (rex_w[position]),
      .operand_prefix  (operand_prefix[position]),
      .address_prefix  (address_prefix[position]),
      .one_modrm       (one_modrm[position]),
      .one_imm8        (one_imm8[position]),
      .one_imm16       (one_imm16[position]),
      .one_imm24       (one_imm24[position]),
      .one_imm32       (one_imm32[position]),
      .one_immz        (one_immz[position]),
      .one_moffs       (one_moffs[position]),
      .one_imm64       (one_imm64[position]),
      .one_group3_byte (one_group3_byte[position]),
      .one_group3_word (one_group3_word[position]),
      .two_modrm       (two_modrm[position]),
      .two_imm8        (two_imm8[position]),
      .two_register    (two_register[position]),
      .two_rel32       (two_rel32[position]),
      .vector_imm8     (vector_imm8[position]),
      .vector_no_modrm (vector_no_modrm[position]),
      .modrm_length    (modrm_length[3*position +: 3])
    );
  end

  // displacement offsets per byte
  localparam int SUMS = BYTES + 2;

  logic [16*SUMS-1:0] rel8_offset;
  logic [16*SUMS-1:0] rel32_offset;
  logic [SUMS-1:0]    rel32_in_range;

  for (genvar position = 0; position < SUMS; position++) begin : g_sum
    displacement_offset #(
      .POSITION (position)
    ) u_sum (
      .bytes          (padded[8*position +: 32]),
      .rel8_offset    (rel8_offset[16*position +: 16]),
      .rel32_offset   (rel32_offset[16*position +: 16]),
      .rel32_in_range (rel32_in_range[position])
    );
  end

  // opcode decode at every byte
  logic [BYTES-1:0]    prefix_d;
  logic [4*BYTES-1:0]  length_plain_d;
  logic [4*BYTES-1:0]  length_long_d;
  logic [4*BYTES-1:0]  length_short_d;
  logic [BYTES-1:0]    short_by_address_d;
  logic [3*BYTES-1:0]  type_d;
  logic [16*BYTES-1:0] offset_d;

  for (genvar position = 0; position < BYTES; position++) begin : g_opcode
    logic previous_rex_w;

    if (position > 0) begin : g_previous
      assign previous_rex_w = rex_w[position-1];
    end else begin : g_first
      assign previous_rex_w = 1'b0;
    end

    assign prefix_d[position] = legacy_prefix[position] || rex[position];

    opcode_decode u_opcode (
      .bytes            (padded[8*position +: 16]),
      .previous_rex_w   (previous_rex_w),
      .one_modrm        (one_modrm[position +: 5]),
      .one_imm8         (one_imm8[position +: 5]),
      .one_imm16        (one_imm16[position +: 5]),
      .one_imm24        (one_imm24[position +: 5]),
      .one_imm32        (one_imm32[position +: 5]),
      .one_immz         (one_immz[position +: 5]),
      .one_moffs        (one_moffs[position +: 5]),
      .one_imm64        (one_imm64[position +: 5]),
      .one_group3_byte  (one_group3_byte[position +: 5]),
      .one_group3_word  (one_group3_word[position +: 5]),
      .two_modrm        (two_modrm[position +: 5]),
      .two_imm8         (two_imm8[position +: 5]),
      .two_register     (two_register[position +: 5]),
      .two_rel32        (two_rel32[position +: 5]),
      .vector_imm8      (vector_imm8[position +: 5]),
      .vector_no_modrm  (vector_no_modrm[position +: 5]),
      .modrm_length     (modrm_length[3*position +: 18]),
      .rel8_offset      (rel8_offset[16*position+16 +: 16]),
      .rel32_offset     (rel32_offset[16*position+16 +: 32]),
      .rel32_in_range   (rel32_in_range[position+1 +: 2]),
      .length_plain     (length_plain_d[4*position +: 4]),
      .length_long      (length_long_d[4*position +: 4]),
      .length_short     (length_short_d[4*position +: 4]),
      .short_by_address (short_by_address_d[position]),
      .branch_type      (type_d[3*position +: 3]),
      .branch_offset    (offset_d[16*position +: 16])
    );
  end

  // stage 1 registers
  logic                  valid_1;
  logic                  clk_1;
  logic [BYTES-1:0]      prefix_1;
  logic [BYTES-1:0]      operand_prefix_1;
  logic [BYTES-1:0]      address_prefix_1;
  logic [4*SCAN_BYTES-1:0] length_plain_1;
  logic [4*BYTES-1:0]    length_long_1;
  logic [4*BYTES-1:0]    length_short_1;
  logic [BYTES-1:0]      short_by_address_1;
  logic [3*BYTES-1:0]    type_1;
  logic [16*BYTES-1:0]   offset_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  clock_gate u_gate_1 (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_1)
  );

  always_ff @(posedge clk_1) begin
    prefix_1 <= prefix_d;
    operand_prefix_1 <= operand_prefix[BYTES-1:0];
    address_prefix_1 <= address_prefix[BYTES-1:0];
    length_plain_1 <= length_plain_d[4*SCAN_BYTES-1:0];
    length_long_1 <= length_long_d;
    length_short_1 <= length_short_d;
    short_by_address_1 <= short_by_address_d;
    type_1 <= type_d;
    offset_1 <= offset_d;
  end

  // length per window byte
  logic [4*SCAN_BYTES-1:0]  length_s;
  logic [3*SCAN_BYTES-1:0]  type_s;
  logic [16*SCAN_BYTES-1:0] offset_s;

  for (genvar position = 0; position < SCAN_BYTES; position++) begin : g_byte
    len_byte u_byte (
      .prefix           (prefix_1[position +: 15]),
      .operand_prefix   (operand_prefix_1[position +: 15]),
      .address_prefix   (address_prefix_1[position +: 15]),
      .length_plain     (length_plain_1[4*position +: 4]),
      .length_long      (length_long_1[4*position +: 60]),
      .length_short     (length_short_1[4*position +: 60]),
      .short_by_address (short_by_address_1[position +: 15]),
      .branch_type_at   (type_1[3*position +: 45]),
      .branch_offset_at (offset_1[16*position +: 240]),
      .length           (length_s[4*position +: 4]),
      .branch_type      (type_s[3*position +: 3]),
      .branch_offset    (offset_s[16*position +: 16])
    );
  end

  // stage 2 registers
  logic valid_2;
  logic clk_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  clock_gate u_gate_2 (
    .clk       (clk),
    .enable    (valid_1),
    .scan_en   (scan_en),
    .gated_clk (clk_2)
  );

  always_ff @(posedge clk_2) begin
    len <= length_s;
    branch_type <= type_s;
    branch_offset <= offset_s;
  end

  assign len_valid = valid_2;
  assign branch_valid = valid_2;

endmodule
