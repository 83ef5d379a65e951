// Tap-statistics lane with a block floating-point read-modify-write of its bank.
module dbd_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        beat_valid,
  input  logic        beat_chain,
  input  logic [4:0]  beat_group,
  input  logic        beat_overwrite,
  input  logic [10:0] beat_dither,
  input  logic [23:0] tap,
  input  logic        rb_req,
  input  logic [5:0]  rb_addr,
  output logic        rb_valid,
  output logic [63:0] rb_data,
  output logic        busy,
  output logic        clk_en
);

  // Round-up bit of a right shift: the bits shifted out, as an 11-bit
  // fraction, plus the dither offset reach one.
  function automatic logic round_up(input logic [10:0] fraction, input logic [10:0] dither);
    return {1'b0, fraction} + {1'b0, dither} >= 12'd2048;
  endfunction

  // INPUT REGISTERS
  logic        in_valid;
  logic [23:0] in_tap;
  logic        overwrite_q;              // held for the whole sub-block
  logic [10:0] dither_q;                 // held for the whole sub-block
  logic        read_enable_q;
  logic [5:0]  read_addr_q;              // also the beat's entry address
  logic        readback_issue;

  always_ff @(posedge clk) begin
    in_valid <= rst ? 1'b0 : beat_valid;
    read_enable_q <= rst ? 1'b0 : (beat_valid && !beat_overwrite) || rb_req;
    readback_issue <= rst ? 1'b0 : rb_req;
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      in_tap <= tap;
      overwrite_q <= beat_overwrite;
      dither_q <= beat_dither;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid || rb_req) begin
      read_addr_q <= beat_valid ? {beat_chain, beat_group} : rb_addr;
    end
  end

  // BANK
  logic        read_pending;
  logic [63:0] bank_read_data;
  logic        write_valid;
  logic [5:0]  write_addr;
  logic [63:0] write_data;

  dbd_bank_ram u_bank (
    .clk         (clk),
    .read_enable (read_enable_q),
    .read_addr   (read_addr_q),
    .read_data   (bank_read_data),
    .write_enable(write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data)
  );

  // SQUARES AND MAGNITUDE ORDER
  // A square is taken of the one's complement magnitude s (i = -s - 1 when
  // negative), from the triangular partial products of a squarer and the
  // correction 2s + 1 of a negative sample. Rows 0 to 4 with the correction
  // and rows 5 to 10 are summed here, and the two parts in the next stage.
  function automatic logic [22:0] square_rows(input logic [11:0] sample, input int first_row, input int last_row);
    logic [10:0] ones;
    logic [22:0] total;
    ones = sample[10:0] ^ {11{sample[11]}};
    total = (first_row == 0 && sample[11]) ? {11'd0, ones, 1'b1} : 23'd0;
    for (int r = 0; r < 11; r++) begin
      if (r >= first_row && r <= last_row) begin
        total = total + ({23{ones[r]}} & ((23'(ones >> (r + 1)) << (2 * r + 2)) | (23'd1 << (2 * r))));
      end
    end
    return total;
  endfunction

  logic               square_valid;
  logic [5:0]         square_addr;
  logic signed [11:0] square_i;
  logic signed [11:0] square_q;
  logic [17:0]        square_low_i;      // rows 0 to 4
  logic [17:0]        square_low_q;
  logic [12:0]        square_high_i;     // rows 5 to 10, weight 2^10
  logic [12:0]        square_high_q;
  logic [11:0]        larger;
  logic [10:0]        smaller_half;
  logic               readback_read;
  logic [11:0]        abs_i;
  logic [11:0]        abs_q;

  assign abs_i = in_tap[23] ? 12'(-in_tap[23:12]) : in_tap[23:12];
  assign abs_q = in_tap[11] ? 12'(-in_tap[11:0]) : in_tap[11:0];

  always_ff @(posedge clk) begin
    square_valid <= rst ? 1'b0 : in_valid;
    read_pending <= rst ? 1'b0 : read_enable_q;
    readback_read <= rst ? 1'b0 : readback_issue;
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      square_addr <= read_addr_q;
      square_i <= in_tap[23:12];
      square_q <= in_tap[11:0];
      square_low_i <= 18'(square_rows(in_tap[23:12], 0, 4));
      square_low_q <= 18'(square_rows(in_tap[11:0], 0, 4));
      square_high_i <= 13'(square_rows(in_tap[23:12], 5, 10) >> 10);
      square_high_q <= 13'(square_rows(in_tap[11:0], 5, 10) >> 10);
      larger <= (abs_i > abs_q) ? abs_i : abs_q;
      smaller_half <= (abs_i > abs_q) ? abs_q[11:1] : abs_i[11:1];
    end
  end

  // POWER, MAGNITUDE AND ENTRY CAPTURE
  logic               sample_valid;
  logic [5:0]         sample_addr;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic [23:0]        sample_power;
  logic [11:0]        sample_magnitude;
  logic [63:0]        stored;

  always_ff @(posedge clk) begin
    sample_valid <= rst ? 1'b0 : square_valid;
    rb_valid <= rst ? 1'b0 : readback_read;
  end

  always_ff @(posedge clk) begin
    if (square_valid) begin
      sample_addr <= square_addr;
      sample_i <= square_i;
      sample_q <= square_q;
      sample_power <= 24'(square_low_i) + 24'(square_low_q) + {1'b0, square_high_i, 10'd0} + {1'b0, square_high_q, 10'd0};
      sample_magnitude <= larger + 12'(smaller_half);
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      stored <= bank_read_data;
    end
  end

  assign rb_data = stored;

  // ALIGNMENT TO THE STORED EXPONENT
  // A first sub-block of its segment starts from an all-zero entry.
  logic [11:0]        old_peak;
  logic [3:0]         old_exponent;
  logic [19:0]        old_energy;
  logic [13:0]        old_sum_i;
  logic [13:0]        old_sum_q;
  logic [63:0]        old_entry;
  logic signed [24:0] shifted_i;
  logic signed [24:0] shifted_q;
  logic [38:0]        shifted_power;

  assign old_entry = overwrite_q ? 64'd0 : stored;
  assign old_peak = old_entry[63:52];
  assign old_exponent = old_entry[51:48];
  assign old_energy = old_entry[47:28];
  assign old_sum_i = old_entry[27:14];
  assign old_sum_q = old_entry[13:0];

  // The samples keep 13 and the power 15 fraction bits, enough for the
  // 11-bit rounding fraction after the two further steps of a candidate.
  assign shifted_i = $signed({sample_i, 13'd0}) >>> old_exponent;
  assign shifted_q = $signed({sample_q, 13'd0}) >>> old_exponent;
  assign shifted_power = {sample_power, 15'd0} >> {old_exponent, 1'b0};

  logic               align_valid;
  logic [5:0]         align_addr;
  logic [11:0]        align_peak;
  logic [3:0]         align_exponent;
  logic [19:0]        align_energy;
  logic signed [13:0] align_sum_i;
  logic signed [13:0] align_sum_q;
  logic signed [11:0] align_i;
  logic signed [11:0] align_q;
  logic [23:0]        align_power;
  logic [1:0]         round_total_i [3];   // both round-up bits of a candidate
  logic [1:0]         round_total_q [3];
  logic [1:0]         round_total_energy [3];
  logic [2:0]         round_sum_i;
  logic [2:0]         round_sum_q;
  logic [2:0]         round_energy;

  assign round_sum_i = {round_up({old_sum_i[1:0], 9'd0}, dither_q), round_up({old_sum_i[0], 10'd0}, dither_q), 1'b0};
  assign round_sum_q = {round_up({old_sum_q[1:0], 9'd0}, dither_q), round_up({old_sum_q[0], 10'd0}, dither_q), 1'b0};
  assign round_energy = {round_up({old_energy[3:0], 7'd0}, dither_q), round_up({old_energy[1:0], 9'd0}, dither_q), 1'b0};

  always_ff @(posedge clk) begin
    align_valid <= rst ? 1'b0 : sample_valid;
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      align_addr <= sample_addr;
      align_peak <= (sample_magnitude > old_peak) ? sample_magnitude : old_peak;
      align_exponent <= old_exponent;
      align_energy <= old_energy;
      align_sum_i <= old_sum_i;
      align_sum_q <= old_sum_q;
      align_i <= shifted_i[24:13];
      align_q <= shifted_q[24:13];
      align_power <= shifted_power[38:15];
      for (int k = 0; k < 3; k++) begin
        round_total_i[k] <= 2'(round_sum_i[k]) + 2'(round_up(shifted_i[k+2 +: 11], dither_q));
        round_total_q[k] <= 2'(round_sum_q[k]) + 2'(round_up(shifted_q[k+2 +: 11], dither_q));
        round_total_energy[k] <= 2'(round_energy[k]) + 2'(round_up(shifted_power[2*k+4 +: 11], dither_q));
      end
    end
  end

  // CANDIDATE EXPONENT STEPS
  // The energy sum is 21 bits wide. A scaled power of 2^20 or more never
  // fits, so its upper bits only mark the step as too small.
  logic signed [14:0] candidate_i [3];
  logic signed [14:0] candidate_q [3];
  logic [20:0]        candidate_energy [3];
  logic [23:0]        power_step [3];
  logic [2:0]         fits_i;
  logic [2:0]         fits_q;
  logic [2:0]         fits_energy;
  logic [13:0]        limited_i [3];
  logic [13:0]        limited_q [3];
  logic [19:0]        limited_energy [3];

  for (genvar k = 0; k < 3; k++) begin : g_step
    assign power_step[k] = align_power >> 2*k;
    assign candidate_i[k] = 15'(align_sum_i >>> k) + 15'(align_i >>> k) + 15'(round_total_i[k]);
    assign candidate_q[k] = 15'(align_sum_q >>> k) + 15'(align_q >>> k) + 15'(round_total_q[k]);
    assign candidate_energy[k] = 21'(align_energy >> 2*k) + 21'(power_step[k][19:0]) + 21'(round_total_energy[k]);
    assign fits_i[k] = candidate_i[k][14] == candidate_i[k][13];
    assign fits_q[k] = candidate_q[k][14] == candidate_q[k][13];
    assign fits_energy[k] = !candidate_energy[k][20] && power_step[k][23:20] == 4'd0;
    assign limited_i[k] = fits_i[k] ? candidate_i[k][13:0] : {candidate_i[k][14], {13{!candidate_i[k][14]}}};
    assign limited_q[k] = fits_q[k] ? candidate_q[k][13:0] : {candidate_q[k][14], {13{!candidate_q[k][14]}}};
    assign limited_energy[k] = fits_energy[k] ? candidate_energy[k][19:0] : {20{1'b1}};
  end

  // STEP SELECTION
  // Step 2 always fits from an in-range entry. A step that would take the
  // exponent past 15 is not offered, and when no offered step fits the
  // largest one is taken with saturated fields.
  logic [1:0]  step;
  logic [13:0] new_sum_i;
  logic [13:0] new_sum_q;
  logic [19:0] new_energy;

  always_comb begin
    if ((fits_i[0] && fits_q[0] && fits_energy[0]) || align_exponent == 4'd15) begin
      step = 2'd0;
    end else if ((fits_i[1] && fits_q[1] && fits_energy[1]) || align_exponent == 4'd14) begin
      step = 2'd1;
    end else begin
      step = 2'd2;
    end
  end

  assign new_sum_i = limited_i[step];
  assign new_sum_q = limited_q[step];
  assign new_energy = limited_energy[step];

  // WRITE REGISTERS
  always_ff @(posedge clk) begin
    write_valid <= rst ? 1'b0 : align_valid;
  end

  always_ff @(posedge clk) begin
    if (align_valid) begin
      write_addr <= align_addr;
      write_data <= {align_peak, align_exponent + 4'(step), new_energy, new_sum_i, new_sum_q};
    end
  end

  // GATE CONTROL
  assign busy = beat_valid || in_valid || square_valid || sample_valid || align_valid || write_valid;
  assign clk_en = busy || rb_req || readback_issue || readback_read || rb_valid;

  // REVISIT CHECK
  // Bank reads are not forwarded, so no entry may be read while a write to
  // it is still in the pipeline.
  logic write_hazard;

  assign write_hazard = (square_valid && square_addr == read_addr_q)
                        || (sample_valid && sample_addr == read_addr_q)
                        || (align_valid && align_addr == read_addr_q)
                        || (write_valid && write_addr == read_addr_q);

  // The checks start with the first reset, so that a random start state
  // before it is never judged.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst && read_enable_q) begin
      assert (!write_hazard);
    end
  end

endmodule
