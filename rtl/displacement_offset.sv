module displacement_offset #(
  parameter int POSITION = 0
) (
  input  logic [31:0] bytes,
  output logic [15:0] rel8_offset,
  output logic [15:0] rel32_offset,
  output logic        rel32_in_range
);

  // end + 1 in the chunk
  localparam logic [4:0] REL8_END = 5'(POSITION % 16 + 1);
  localparam logic [4:0] REL32_END = 5'((POSITION + 3) % 16 + 1);

  logic [16:0] low_sum;
  logic        carry;
  logic        high_zero;
  logic        high_ones;
  logic        high_minus_two;

  assign rel8_offset = {{8{bytes[7]}}, bytes[7:0]} + {11'd0, REL8_END};

  assign low_sum = {1'b0, bytes[15:0]} + {12'd0, REL32_END};
  assign carry = low_sum[16];
  assign high_zero = bytes[31:16] == 16'h0000;
  assign high_ones = bytes[31:16] == 16'hffff;
  assign high_minus_two = bytes[31:16] == 16'hfffe;
  assign rel32_offset = low_sum[15:0];

  // range check
  assign rel32_in_range = low_sum[15] ? ((high_ones && !carry) || (high_minus_two && carry)) : ((high_zero && !carry) || (high_ones && carry));

endmodule
