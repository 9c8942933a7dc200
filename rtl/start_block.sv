module start_block (
  input  logic [63:0]  len,
  output logic [119:0] mask,
  output logic [59:0]  exit
);

  // entry e keeps only bits e+1 to 15 of its mask, bit e is always set
  function automatic int mask_offset(input int entry);
    return 15 * entry - entry * (entry - 1) / 2;
  endfunction

  // spans of 1, 2, 4, 8 and 16 bytes by doubling
  logic [15:0] level_mask [5][16];
  logic [3:0]  level_exit [5][16];

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      level_mask[0][position] = 16'd1 << position;
      level_exit[0][position] = len[4*position +: 4] - 4'd1;
    end

    for (int level = 0; level < 4; level++) begin
      for (int position = 0; position < 16; position++) begin
        int         span;
        int         upper;
        logic [3:0] target;
        logic       far;

        span = 1 << level;
        upper = (position / (2 * span)) * (2 * span) + span;
        target = level_exit[level][position];
        far = (target >= 4'(span));
        level_mask[level+1][position] = level_mask[level][position];
        level_exit[level+1][position] = level_exit[level][position];

        // an entry in the lower half goes on from where it lands in the upper half
        if (position < upper) begin
          level_exit[level+1][position] = {4{far}} & (target - 4'(span));
          for (int landing = 0; landing < span; landing++) begin
            logic hit;
            hit = (target == 4'(landing));
            level_mask[level+1][position] |= {16{hit}} & level_mask[level][upper+landing];
            level_exit[level+1][position] |= {4{hit}} & level_exit[level][upper+landing];
          end
        end
      end
    end

    for (int entry = 0; entry < 15; entry++) begin
      exit[4*entry +: 4] = level_exit[4][entry];
      for (int position = entry + 1; position < 16; position++) begin
        mask[mask_offset(entry)+position-entry-1] = level_mask[4][entry][position];
      end
    end
  end

endmodule
