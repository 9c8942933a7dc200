module len_byte (
  input  logic [14:0]  prefix,
  input  logic [14:0]  operand_prefix,
  input  logic [14:0]  address_prefix,
  input  logic [3:0]   length_plain,
  input  logic [59:0]  length_long,
  input  logic [59:0]  length_short,
  input  logic [14:0]  short_by_address,
  input  logic [44:0]  branch_type_at,
  input  logic [239:0] branch_offset_at,
  output logic [3:0]   length,
  output logic [2:0]   branch_type,
  output logic [15:0]  branch_offset
);

  logic [15:0] run;
  logic [14:0] first;
  logic        has_operand;
  logic        has_address;
  logic [3:0]  select_long;
  logic [3:0]  select_short;
  logic        by_address;
  logic        use_short;
  logic [3:0]  count;
  logic [3:0]  tail;
  logic [4:0]  total;
  logic        too_long;
  logic [2:0]  select_type;
  logic [15:0] select_offset;

  // prefix run
  assign run[0] = 1'b1;

  for (genvar offset = 1; offset <= 15; offset++) begin : g_run
    assign run[offset] = &prefix[offset-1:0];
  end

  assign first = run[14:0] & ~prefix;
  assign has_operand = |(run[14:0] & operand_prefix);
  assign has_address = |(run[14:0] & address_prefix);

  // one-hot select of the opcode position
  always_comb begin
    select_long = first[0] ? length_plain : 4'd0;
    select_short = first[0] ? length_plain : 4'd0;
    by_address = 1'b0;
    count = 4'd0;
    select_type = 3'd0;
    select_offset = 16'd0;
    for (int offset = 1; offset < 15; offset++) begin
      select_long = select_long | ({4{first[offset]}} & length_long[4*offset +: 4]);
      select_short = select_short | ({4{first[offset]}} & length_short[4*offset +: 4]);
      by_address = by_address | (first[offset] & short_by_address[offset]);
      count = count | ({4{first[offset]}} & 4'(offset));
    end
    for (int offset = 0; offset < 15; offset++) begin
      select_type = select_type | ({3{first[offset]}} & branch_type_at[3*offset +: 3]);
      select_offset = select_offset | ({16{first[offset]}} & branch_offset_at[16*offset +: 16]);
    end
  end

  assign use_short = by_address ? has_address : has_operand;
  assign tail = use_short ? select_short : select_long;
  assign total = {1'b0, count} + {1'b0, tail};

  // length cap
  assign too_long = run[15] || total[4];
  assign length = too_long ? 4'd15 : total[3:0];
  assign branch_type = too_long ? 3'd0 : select_type;
  assign branch_offset = too_long ? 16'd0 : select_offset;

endmodule
