module byte_class (
  input  logic [7:0] value,
  input  logic [7:0] next_value,
  output logic       legacy_prefix,
  output logic       rex,
  output logic       rex_w,
  output logic       operand_prefix,
  output logic       address_prefix,
  output logic       one_modrm,
  output logic       one_imm8,
  output logic       one_imm16,
  output logic       one_imm24,
  output logic       one_imm32,
  output logic       one_immz,
  output logic       one_moffs,
  output logic       one_imm64,
  output logic       one_group3_byte,
  output logic       one_group3_word,
  output logic       two_modrm,
  output logic       two_imm8,
  output logic       two_register,
  output logic       two_rel32,
  output logic       vector_imm8,
  output logic       vector_no_modrm,
  output logic [2:0] modrm_length
);

  logic [1:0] mod;
  logic [2:0] rm;
  logic       two_invalid;
  logic       two_no_modrm;

  // prefixes
  assign legacy_prefix = value == 8'hf0 || value == 8'hf2 || value == 8'hf3 || value == 8'h2e || value == 8'h36 || value == 8'h3e || value == 8'h26 || value == 8'h64 || value == 8'h65 || value == 8'h66 || value == 8'h67;
  assign rex = value[7:4] == 4'h4;
  assign rex_w = rex && value[3];
  assign operand_prefix = value == 8'h66;
  assign address_prefix = value == 8'h67;

  // one-byte map
  // 82 is invalid in 64-bit mode, so it is kept out of the modrm set
  assign one_modrm = (value[7:6] == 2'b00 && !value[2]) || value == 8'h63 || value == 8'h69 || value == 8'h6b || (value[7:4] == 4'h8 && value != 8'h82) || value == 8'hc0 || value == 8'hc1 || value == 8'hc6 || value == 8'hc7 || value[7:2] == 6'b110100 || value[7:3] == 5'b11011 || value == 8'hf6 || value == 8'hf7 || value == 8'hfe || value == 8'hff;
  assign one_imm8 = (value[7:6] == 2'b00 && value[2:0] == 3'b100) || value == 8'h6a || value == 8'h6b || value == 8'h80 || value == 8'h83 || value == 8'ha8 || value == 8'hc0 || value == 8'hc1 || value == 8'hc6 || value == 8'hcd || value == 8'heb || value[7:4] == 4'h7 || value[7:3] == 5'b10110 || value[7:3] == 5'b11100;
  assign one_imm16 = value == 8'hc2 || value == 8'hca;
  assign one_imm24 = value == 8'hc8;
  assign one_imm32 = value == 8'he8 || value == 8'he9;
  assign one_immz = (value[7:6] == 2'b00 && value[2:0] == 3'b101) || value == 8'h68 || value == 8'h69 || value == 8'h81 || value == 8'ha9 || value == 8'hc7;
  assign one_moffs = value[7:2] == 6'b101000;
  assign one_imm64 = value[7:3] == 5'b10111;
  assign one_group3_byte = value == 8'hf6;
  assign one_group3_word = value == 8'hf7;

  // two-byte map
  assign two_invalid = value == 8'h04 || value == 8'h0a || value == 8'h0c || value[7:2] == 6'b001001 || value == 8'h36 || value == 8'h39 || value == 8'h3b || value[7:2] == 6'b001111 || value == 8'h7a || value == 8'h7b;
  assign two_no_modrm = (value >= 8'h05 && value <= 8'h09) || value == 8'h0b || value == 8'h0e || (value >= 8'h30 && value <= 8'h35) || value == 8'h37 || value == 8'h77 || value[7:4] == 4'h8 || (value >= 8'ha0 && value <= 8'ha2) || (value >= 8'ha8 && value <= 8'haa) || value[7:3] == 5'b11001;
  assign two_modrm = !two_invalid && !two_no_modrm;
  assign two_imm8 = value == 8'h0f || value[7:2] == 6'b011100 || value == 8'ha4 || value == 8'hac || value == 8'hba || value == 8'hc2 || value == 8'hc4 || value == 8'hc5 || value == 8'hc6;
  assign two_register = value[7:2] == 6'b001000;
  assign two_rel32 = value[7:4] == 4'h8;

  // vex and evex map 1
  assign vector_imm8 = value[7:2] == 6'b011100 || value == 8'hc2 || value == 8'hc4 || value == 8'hc5 || value == 8'hc6;
  assign vector_no_modrm = value == 8'h77;

  // modrm, sib and displacement
  assign mod = value[7:6];
  assign rm = value[2:0];

  always_comb begin
    if (mod == 2'b11) begin
      modrm_length = 3'd1;
    end else if (rm == 3'd4) begin
      if (mod == 2'b01) begin
        modrm_length = 3'd3;
      end else if (mod == 2'b10 || next_value[2:0] == 3'd5) begin
        modrm_length = 3'd6;
      end else begin
        modrm_length = 3'd2;
      end
    end else if (mod == 2'b01) begin
      modrm_length = 3'd2;
    end else if (mod == 2'b10 || rm == 3'd5) begin
      modrm_length = 3'd5;
    end else begin
      modrm_length = 3'd1;
    end
  end

endmodule
