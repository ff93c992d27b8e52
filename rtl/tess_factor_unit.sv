// Factor unit turning each queued patch into clamped integer factors and their reciprocals.
module tess_factor_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [91:0] rec_data,
  input  logic [1:0]  mode_partition,
  input  logic [6:0]  clamp_min,
  input  logic [6:0]  clamp_max,
  output logic        dp_valid,
  input  logic        dp_ready,
  output logic [6:0]  dp_detail,
  output logic [6:0]  dp_density,
  output logic [31:0] dp_rcp_detail,
  output logic [31:0] dp_rcp_density,
  output logic        tag_valid,
  input  logic        tag_ready,
  output logic [34:0] tag_data,
  output logic        busy
);

  // PIPELINE CONTROL
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic leave;
  logic stage3_free;
  logic stage2_free;
  logic load1;
  logic load2;
  logic load3;

  assign leave = stage3_valid & dp_ready & tag_ready;
  assign stage3_free = ~stage3_valid | leave;
  assign stage2_free = ~stage2_valid | stage3_free;
  assign rec_ready = ~stage1_valid | stage2_free;
  assign load1 = rec_valid & rec_ready;
  assign load2 = stage1_valid & stage2_free;
  assign load3 = stage2_valid & stage3_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      if (rec_ready) begin
        stage1_valid <= rec_valid;
      end
      if (stage2_free) begin
        stage2_valid <= stage1_valid;
      end
      if (stage3_free) begin
        stage3_valid <= stage2_valid;
      end
    end
  end

  assign busy = stage1_valid | stage2_valid | stage3_valid;

  // CLAMP LIMITS
  // The limits are registered every cycle from CLAMP to keep them off the decode path. A CLAMP
  // write therefore applies one cycle later than a MODE write, which the AHB handshake hides.
  logic [6:0] lower;
  logic [6:0] upper_limit;
  logic [6:0] upper;
  logic [6:0] lower_power;
  logic [6:0] limit_lower;
  logic [6:0] limit_upper;
  logic [6:0] limit_lower_power;

  always_comb begin
    if (clamp_min == 7'd0) begin
      lower = 7'd1;
    end else if (clamp_min > 7'd64) begin
      lower = 7'd64;
    end else begin
      lower = clamp_min;
    end

    if (clamp_max == 7'd0) begin
      upper_limit = 7'd1;
    end else if (clamp_max > 7'd64) begin
      upper_limit = 7'd64;
    end else begin
      upper_limit = clamp_max;
    end

    if (lower > upper_limit) begin
      upper = lower;
    end else begin
      upper = upper_limit;
    end

    if (clamp_min > 7'd32) begin
      lower_power = 7'd64;
    end else if (clamp_min > 7'd16) begin
      lower_power = 7'd32;
    end else if (clamp_min > 7'd8) begin
      lower_power = 7'd16;
    end else if (clamp_min > 7'd4) begin
      lower_power = 7'd8;
    end else if (clamp_min > 7'd2) begin
      lower_power = 7'd4;
    end else if (clamp_min == 7'd2) begin
      lower_power = 7'd2;
    end else begin
      lower_power = 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    limit_lower <= lower;
    limit_upper <= upper;
    limit_lower_power <= lower_power;
  end

  // A power-of-two patch takes its lower limit rounded up and then held to the upper one.
  logic [6:0] lower_power_limited;
  logic [6:0] base;
  logic       power_of_two;

  assign lower_power_limited = (limit_lower_power > limit_upper) ? limit_upper : limit_lower_power;

  // MODE.PARTITION 1 forces integer, 2 forces power of two, 0 and 3 follow the record
  always_comb begin
    case (mode_partition)
      2'd1: power_of_two = 1'b0;
      2'd2: power_of_two = 1'b1;
      default: power_of_two = rec_data[88];
    endcase
  end

  assign base = power_of_two ? lower_power_limited : limit_lower;

  // STAGE 1: DECODE
  logic        detail_lower;
  logic [7:0]  detail_whole;
  logic        detail_fraction;
  logic        density_lower;
  logic [7:0]  density_whole;
  logic        density_fraction;
  logic        stage1_detail_lower;
  logic [7:0]  stage1_detail_whole;
  logic        stage1_detail_fraction;
  logic        stage1_density_lower;
  logic [7:0]  stage1_density_whole;
  logic        stage1_density_fraction;
  logic [6:0]  stage1_base;
  logic [6:0]  stage1_upper;
  logic [6:0]  stage1_upper_less;      // upper limit minus one
  logic [23:0] stage1_tag;

  tess_factor_decode u_detail_decode (
    .value         (rec_data[87:56]),
    .power_of_two  (power_of_two),
    .to_lower      (detail_lower),
    .whole_part    (detail_whole),
    .fraction_part (detail_fraction)
  );

  tess_factor_decode u_density_decode (
    .value         (rec_data[55:24]),
    .power_of_two  (power_of_two),
    .to_lower      (density_lower),
    .whole_part    (density_whole),
    .fraction_part (density_fraction)
  );

  always_ff @(posedge clk) begin
    if (load1) begin
      stage1_detail_lower <= detail_lower;
      stage1_detail_whole <= detail_whole;
      stage1_detail_fraction <= detail_fraction;
      stage1_density_lower <= density_lower;
      stage1_density_whole <= density_whole;
      stage1_density_fraction <= density_fraction;
      stage1_base <= base;
      stage1_upper <= limit_upper;
      stage1_upper_less <= limit_upper - 7'd1;
      stage1_tag <= rec_data[23:0];
    end
  end

  // STAGE 2: CLAMP
  // The ceiling is compared through its integer and fraction parts, so the compares do not wait
  // for the increment.
  logic [6:0]  detail_final;
  logic [6:0]  density_final;
  logic [6:0]  stage2_detail;
  logic [6:0]  stage2_density;
  logic [23:0] stage2_tag;

  tess_factor_clamp u_detail_clamp (
    .to_lower      (stage1_detail_lower),
    .whole_part    (stage1_detail_whole),
    .fraction_part (stage1_detail_fraction),
    .base          (stage1_base),
    .upper         (stage1_upper),
    .upper_less    (stage1_upper_less),
    .factor        (detail_final)
  );

  tess_factor_clamp u_density_clamp (
    .to_lower      (stage1_density_lower),
    .whole_part    (stage1_density_whole),
    .fraction_part (stage1_density_fraction),
    .base          (stage1_base),
    .upper         (stage1_upper),
    .upper_less    (stage1_upper_less),
    .factor        (density_final)
  );

  always_ff @(posedge clk) begin
    if (load2) begin
      stage2_detail <= detail_final;
      stage2_density <= density_final;
      stage2_tag <= stage1_tag;
    end
  end

  // STAGE 3: RECIPROCALS AND SPAN
  logic [31:0] detail_reciprocal;
  logic [31:0] density_reciprocal;
  logic [10:0] span_sum;
  logic [10:0] span_carry;
  logic [10:0] stage3_span_sum;        // vertices of the patch modulo 2048, in carry-save form
  logic [10:0] stage3_span_carry;
  logic [23:0] stage3_tag;

  tess_rcp_rom u_detail_rom (
    .factor     (stage2_detail),
    .reciprocal (detail_reciprocal)
  );

  tess_rcp_rom u_density_rom (
    .factor     (stage2_density),
    .reciprocal (density_reciprocal)
  );

  tess_span_multiplier u_span (
    .density (stage2_density),
    .detail  (stage2_detail),
    .sum     (span_sum),
    .carry   (span_carry)
  );

  always_ff @(posedge clk) begin
    if (load3) begin
      dp_detail <= stage2_detail;
      dp_density <= stage2_density;
      dp_rcp_detail <= detail_reciprocal;
      dp_rcp_density <= density_reciprocal;
      stage3_span_sum <= span_sum;
      stage3_span_carry <= span_carry;
      stage3_tag <= stage2_tag;
    end
  end

  // A patch leaves only when the scan and the tag FIFO both take it.
  assign dp_valid = stage3_valid & tag_ready;
  assign tag_valid = stage3_valid & dp_ready;

  // FIRST SLOT
  logic [10:0] first_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_slot <= 11'd0;
    end else if (leave) begin
      first_slot <= first_slot + stage3_span_sum + stage3_span_carry;
    end
  end

  assign tag_data = {first_slot, stage3_tag};

endmodule
