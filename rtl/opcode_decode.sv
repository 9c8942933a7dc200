module opcode_decode (
  input  logic [15:0] bytes,
  input  logic        previous_rex_w,
  input  logic [4:0]  one_modrm,
  input  logic [4:0]  one_imm8,
  input  logic [4:0]  one_imm16,
  input  logic [4:0]  one_imm24,
  input  logic [4:0]  one_imm32,
  input  logic [4:0]  one_immz,
  input  logic [4:0]  one_moffs,
  input  logic [4:0]  one_imm64,
  input  logic [4:0]  one_group3_byte,
  input  logic [4:0]  one_group3_word,
  input  logic [4:0]  two_modrm,
  input  logic [4:0]  two_imm8,
  input  logic [4:0]  two_register,
  input  logic [4:0]  two_rel32,
  input  logic [4:0]  vector_imm8,
  input  logic [4:0]  vector_no_modrm,
  input  logic [17:0] modrm_length,
  input  logic [15:0] rel8_offset,
  input  logic [31:0] rel32_offset,
  input  logic [1:0]  rel32_in_range,
  output logic [3:0]  length_plain,
  output logic [3:0]  length_long,
  output logic [3:0]  length_short,
  output logic        short_by_address,
  output logic [2:0]  branch_type,
  output logic [15:0] branch_offset
);

  logic [7:0]  opcode;
  logic [7:0]  second;
  logic [2:0]  modrm_at [1:5];
  logic        escape;
  logic        three_38;
  logic        three_3a;
  logic        two_byte;
  logic        vex2;
  logic        vex3;
  logic        evex;
  logic        one_byte;
  logic [4:0]  vex3_map;
  logic [2:0]  evex_map;
  logic        group3_imm;
  logic [3:0]  head;
  logic [2:0]  modrm_part;
  logic [3:0]  fixed_imm;
  logic [3:0]  head_modrm;
  logic [3:0]  imm_plain;
  logic [3:0]  imm_long;
  logic [3:0]  imm_short;

  assign opcode = bytes[7:0];
  assign second = bytes[15:8];

  for (genvar index = 1; index <= 5; index++) begin : g_modrm
    assign modrm_at[index] = modrm_length[3*index +: 3];
  end

  // opcode map
  assign escape = opcode == 8'h0f;
  assign three_38 = escape && second == 8'h38;
  assign three_3a = escape && second == 8'h3a;
  assign two_byte = escape && !three_38 && !three_3a;
  assign vex2 = opcode == 8'hc5;
  assign vex3 = opcode == 8'hc4;
  assign evex = opcode == 8'h62;
  assign one_byte = !escape && !vex2 && !vex3 && !evex;
  assign vex3_map = second[4:0];
  assign evex_map = second[2:0];
  assign group3_imm = second[5:4] == 2'b00;

  // fixed part of the length
  always_comb begin
    head = 4'd1;
    modrm_part = 3'd0;
    fixed_imm = 4'd0;
    if (three_38) begin
      head = 4'd3;
      modrm_part = modrm_at[3];
    end else if (three_3a) begin
      head = 4'd3;
      modrm_part = modrm_at[3];
      fixed_imm = 4'd1;
    end else if (two_byte) begin
      head = 4'd2;
      if (two_register[1]) begin
        modrm_part = 3'd1;
      end else if (two_modrm[1]) begin
        modrm_part = modrm_at[2];
      end
      if (two_imm8[1]) begin
        fixed_imm = 4'd1;
      end else if (two_rel32[1]) begin
        fixed_imm = 4'd4;
      end
    end else if (vex2) begin
      head = 4'd3;
      if (!vector_no_modrm[2]) begin
        modrm_part = modrm_at[3];
      end
      if (vector_imm8[2]) begin
        fixed_imm = 4'd1;
      end
    end else if (vex3) begin
      head = 4'd4;
      if (!(vex3_map == 5'd1 && vector_no_modrm[3])) begin
        modrm_part = modrm_at[4];
      end
      if (vex3_map == 5'd3 || (vex3_map == 5'd1 && vector_imm8[3])) begin
        fixed_imm = 4'd1;
      end
    end else if (evex) begin
      head = 4'd5;
      modrm_part = modrm_at[5];
      if (evex_map == 3'd3 || (evex_map == 3'd1 && vector_imm8[4])) begin
        fixed_imm = 4'd1;
      end
    end else begin
      if (one_modrm[0]) begin
        modrm_part = modrm_at[1];
      end
      if (one_imm8[0] || (one_group3_byte[0] && group3_imm)) begin
        fixed_imm = 4'd1;
      end else if (one_imm16[0]) begin
        fixed_imm = 4'd2;
      end else if (one_imm24[0]) begin
        fixed_imm = 4'd3;
      end else if (one_imm32[0]) begin
        fixed_imm = 4'd4;
      end
    end
  end

  assign head_modrm = head + {1'b0, modrm_part};

  // prefix-sized immediates
  always_comb begin
    imm_plain = fixed_imm;
    imm_long = fixed_imm;
    imm_short = fixed_imm;
    short_by_address = 1'b0;
    if (one_byte) begin
      if (one_immz[0] || (one_group3_word[0] && group3_imm)) begin
        imm_plain = 4'd4;
        imm_long = 4'd4;
        imm_short = previous_rex_w ? 4'd4 : 4'd2;
      end else if (one_imm64[0]) begin
        imm_plain = 4'd4;
        imm_long = previous_rex_w ? 4'd8 : 4'd4;
        imm_short = previous_rex_w ? 4'd8 : 4'd2;
      end else if (one_moffs[0]) begin
        imm_plain = 4'd8;
        imm_long = 4'd8;
        imm_short = 4'd4;
        short_by_address = 1'b1;
      end
    end
  end

  assign length_plain = head_modrm + imm_plain;
  assign length_long = head_modrm + imm_long;
  assign length_short = head_modrm + imm_short;

  // branch class
  logic        conditional_rel8;
  logic        jump_rel8;
  logic        jump_rel32;
  logic        call_rel32;
  logic        conditional_rel32;
  logic        return_opcode;
  logic        indirect;
  logic        direct;
  logic        in_range;
  logic [15:0] offset;

  assign conditional_rel8 = opcode[7:4] == 4'h7 || opcode[7:2] == 6'b111000;
  assign jump_rel8 = opcode == 8'heb;
  assign jump_rel32 = opcode == 8'he9;
  assign call_rel32 = opcode == 8'he8;
  assign conditional_rel32 = escape && two_rel32[1];
  assign return_opcode = opcode == 8'hc2 || opcode == 8'hc3 || opcode == 8'hca || opcode == 8'hcb;
  assign indirect = opcode == 8'hff && (second[5:3] >= 3'd2 && second[5:3] <= 3'd5);
  assign direct = conditional_rel8 || jump_rel8 || jump_rel32 || call_rel32 || conditional_rel32;

  // offset select
  always_comb begin
    if (conditional_rel32) begin
      offset = rel32_offset[31:16];
      in_range = rel32_in_range[1];
    end else if (jump_rel32 || call_rel32) begin
      offset = rel32_offset[15:0];
      in_range = rel32_in_range[0];
    end else begin
      offset = rel8_offset;
      in_range = 1'b1;
    end
  end

  always_comb begin
    branch_type = 3'd0;
    if (direct && !in_range) begin
      branch_type = 3'd6;
    end else if (conditional_rel8 || conditional_rel32) begin
      branch_type = 3'd1;
    end else if (jump_rel8 || jump_rel32) begin
      branch_type = 3'd2;
    end else if (call_rel32) begin
      branch_type = 3'd3;
    end else if (return_opcode) begin
      branch_type = 3'd4;
    end else if (indirect) begin
      branch_type = 3'd5;
    end
  end

  assign branch_offset = direct ? offset : 16'd0;

endmodule
