// =============================================================================
// mxu_column.sv : one column's dot product and FP32 accumulate
// =============================================================================

module mxu_column
  import mxu_pkg::*;
#(
  parameter int ROWS = mxu_pkg::ACC_ROWS
)(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    row_valid,
  input  logic [63:0]             row_a,
  input  logic                    row_swap,
  input  logic                    row_clear,
  input  logic                    row_drain,
  input  logic [1:0]              row_a_format,
  input  logic [1:0]              row_b_format,
  input  logic [$clog2(ROWS)-1:0] row_acc_row,
  input  logic                    shadow_write,
  input  logic [63:0]             shadow_data,
  output logic                    acc_read,
  output logic [$clog2(ROWS)-1:0] acc_read_row,
  input  logic [31:0]             acc_read_data,
  output logic                    acc_write,
  output logic [$clog2(ROWS)-1:0] acc_write_row,
  output logic [31:0]             acc_write_data,
  output logic                    result_valid,
  output logic [31:0]             result_data
);

  typedef logic [$clog2(ROWS)-1:0] acc_row_t;

  // ===========================================================================
  // Control pipeline
  // ===========================================================================

  logic valid_p1;
  logic valid_m1;
  logic valid_m2;
  logic valid_x1;
  logic valid_t1;
  logic valid_a1;
  logic valid_a2;
  logic valid_a3;
  logic valid_a4;
  logic clear_m2;
  logic drain_a4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_p1     <= 1'b0;
      valid_m1     <= 1'b0;
      valid_m2     <= 1'b0;
      valid_x1     <= 1'b0;
      valid_t1     <= 1'b0;
      valid_a1     <= 1'b0;
      valid_a2     <= 1'b0;
      valid_a3     <= 1'b0;
      valid_a4     <= 1'b0;
      acc_read     <= 1'b0;
      acc_write    <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      valid_p1     <= row_valid;
      valid_m1     <= valid_p1;
      valid_m2     <= valid_m1;
      valid_x1     <= valid_m2;
      valid_t1     <= valid_x1;
      valid_a1     <= valid_t1;
      valid_a2     <= valid_a1;
      valid_a3     <= valid_a2;
      valid_a4     <= valid_a3;
      acc_read     <= valid_m2 && !clear_m2;
      acc_write    <= valid_a4;
      result_valid <= valid_a4 && drain_a4;
    end
  end

  // ===========================================================================
  // Clock gates
  // ===========================================================================

  // Each stage register loads only when a valid row enters it. Gates are held
  // open in reset so that every register behind them sees the reset edges.
  localparam int GATES       = 12;
  localparam int GATE_P1     = 0;
  localparam int GATE_M1     = 1;
  localparam int GATE_M2     = 2;
  localparam int GATE_X1     = 3;
  localparam int GATE_T1     = 4;
  localparam int GATE_A1     = 5;
  localparam int GATE_A2     = 6;
  localparam int GATE_A3     = 7;
  localparam int GATE_A4     = 8;
  localparam int GATE_A5     = 9;
  localparam int GATE_ACTIVE = 10;
  localparam int GATE_SHADOW = 11;

  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gated_clock;

  assign gate_enable[GATE_P1]     = row_valid;
  assign gate_enable[GATE_M1]     = valid_p1;
  assign gate_enable[GATE_M2]     = valid_m1;
  assign gate_enable[GATE_X1]     = valid_m2;
  assign gate_enable[GATE_T1]     = valid_x1;
  assign gate_enable[GATE_A1]     = valid_t1;
  assign gate_enable[GATE_A2]     = valid_a1;
  assign gate_enable[GATE_A3]     = valid_a2;
  assign gate_enable[GATE_A4]     = valid_a3;
  assign gate_enable[GATE_A5]     = valid_a4;
  assign gate_enable[GATE_ACTIVE] = row_valid && row_swap;
  assign gate_enable[GATE_SHADOW] = shadow_write;

  for (genvar g = 0; g < GATES; g++) begin : g_gate
    mxu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (gate_enable[g] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clock[g])
    );
  end

  // ===========================================================================
  // B registers and P1
  // ===========================================================================

  logic [63:0] shadow_b;
  logic [63:0] active_b;

  always_ff @(posedge gated_clock[GATE_SHADOW]) begin
    shadow_b <= shadow_data;
  end

  always_ff @(posedge gated_clock[GATE_ACTIVE]) begin
    active_b <= shadow_b;
  end

  logic [63:0] a_p1;
  logic        bf16_p1;
  logic        a_e5m2_p1;
  logic        b_e5m2_p1;
  logic        clear_p1;
  logic        drain_p1;
  acc_row_t    row_p1;

  // Formats are decoded ahead of the register, since they fan out to every lane
  always_ff @(posedge gated_clock[GATE_P1]) begin
    a_p1      <= row_a;
    bf16_p1   <= (row_a_format == FMT_BF16);
    a_e5m2_p1 <= (row_a_format == FMT_E5M2);
    b_e5m2_p1 <= (row_b_format == FMT_E5M2);
    clear_p1  <= row_clear;
    drain_p1  <= row_drain;
    row_p1    <= row_acc_row;
  end

  // ===========================================================================
  // M1: decode, exponent sums, products
  // ===========================================================================

  logic [15:0] product_m1d       [4];
  logic [8:0]  exponent_low_m1d  [4];
  logic [5:0]  exponent_high_m1d [4];
  logic [8:0]  lane_maximum_m1d  [4];
  logic [7:0]  negative_m1d;
  logic [3:0]  lane_nan;
  logic [7:0]  slot_infinite;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [7:0] a_significand;
    logic [7:0] a_exponent_low;
    logic [4:0] a_exponent_high;
    logic       a_sign_low;
    logic       a_sign_high;
    logic       a_zero_low;
    logic       a_zero_high;
    logic       a_infinite_low;
    logic       a_infinite_high;
    logic       a_nan;
    logic [7:0] b_significand;
    logic [7:0] b_exponent_low;
    logic [4:0] b_exponent_high;
    logic       b_sign_low;
    logic       b_sign_high;
    logic       b_zero_low;
    logic       b_zero_high;
    logic       b_infinite_low;
    logic       b_infinite_high;
    logic       b_nan;

    mxu_operand_decoder u_decode_a (
      .lane          (a_p1[16*k +: 16]),
      .bf16          (bf16_p1),
      .e5m2          (a_e5m2_p1),
      .significand   (a_significand),
      .exponent_low  (a_exponent_low),
      .exponent_high (a_exponent_high),
      .sign_low      (a_sign_low),
      .sign_high     (a_sign_high),
      .zero_low      (a_zero_low),
      .zero_high     (a_zero_high),
      .infinite_low  (a_infinite_low),
      .infinite_high (a_infinite_high),
      .not_a_number  (a_nan)
    );

    mxu_operand_decoder u_decode_b (
      .lane          (active_b[16*k +: 16]),
      .bf16          (bf16_p1),
      .e5m2          (b_e5m2_p1),
      .significand   (b_significand),
      .exponent_low  (b_exponent_low),
      .exponent_high (b_exponent_high),
      .sign_low      (b_sign_low),
      .sign_high     (b_sign_high),
      .zero_low      (b_zero_low),
      .zero_high     (b_zero_high),
      .infinite_low  (b_infinite_low),
      .infinite_high (b_infinite_high),
      .not_a_number  (b_nan)
    );

    logic [14:0] product_sum;
    logic [15:5] product_carry;

    mxu_lane_multiplier u_multiplier (
      .multiplicand (a_significand),
      .multiplier   (b_significand),
      .split        (!bf16_p1),
      .sum          (product_sum),
      .carry        (product_carry)
    );

    assign product_m1d[k] = {1'b0, product_sum} + {product_carry, 5'd0};

    // Zero products take no part in the exponent maximum
    logic zero_low;
    logic zero_high;

    assign zero_low  = a_zero_low || b_zero_low;
    assign zero_high = a_zero_high || b_zero_high;

    assign exponent_low_m1d[k]  = zero_low ? 9'd0 : (9'(a_exponent_low) + 9'(b_exponent_low));
    assign exponent_high_m1d[k] = zero_high ? 6'd0 : (6'(a_exponent_high) + 6'(b_exponent_high));

    // First level of the maximum, inside the lane
    assign lane_maximum_m1d[k] = (exponent_low_m1d[k] >= 9'(exponent_high_m1d[k]))
                               ? exponent_low_m1d[k] : 9'(exponent_high_m1d[k]);

    // High sums stay below 64, so bits 8 to 6 of the lane maximum are those
    // of the low sum and are stored once
    always_comb begin
      assert ((|(lane_maximum_m1d[k][8:6] ^ exponent_low_m1d[k][8:6])) !== 1'b1);
    end

    assign negative_m1d[2*k]   = a_sign_low ^ b_sign_low;
    assign negative_m1d[2*k+1] = a_sign_high ^ b_sign_high;

    // Special products
    assign lane_nan[k] = a_nan || b_nan
                      || (a_infinite_low && b_zero_low) || (a_zero_low && b_infinite_low)
                      || (a_infinite_high && b_zero_high) || (a_zero_high && b_infinite_high);

    assign slot_infinite[2*k]   = a_infinite_low || b_infinite_low;
    assign slot_infinite[2*k+1] = a_infinite_high || b_infinite_high;
  end

  logic [15:0] product_m1       [4];
  logic [8:0]  exponent_low_m1  [4];
  logic [5:0]  exponent_high_m1 [4];
  logic [5:0]  lane_maximum_m1  [4];
  logic [7:0]  negative_m1;
  logic        nan_m1;
  logic        positive_infinite_m1;
  logic        negative_infinite_m1;
  logic        bf16_m1;
  logic        a_e5m2_m1;
  logic        b_e5m2_m1;
  logic        clear_m1;
  logic        drain_m1;
  acc_row_t    row_m1;

  always_ff @(posedge gated_clock[GATE_M1]) begin
    product_m1           <= product_m1d;
    exponent_low_m1      <= exponent_low_m1d;
    exponent_high_m1     <= exponent_high_m1d;
    for (int k = 0; k < 4; k++) begin
      lane_maximum_m1[k] <= lane_maximum_m1d[k][5:0];
    end
    negative_m1          <= negative_m1d;
    nan_m1               <= |lane_nan;
    positive_infinite_m1 <= |(slot_infinite & ~negative_m1d);
    negative_infinite_m1 <= |(slot_infinite & negative_m1d);
    bf16_m1              <= bf16_p1;
    a_e5m2_m1            <= a_e5m2_p1;
    b_e5m2_m1            <= b_e5m2_p1;
    clear_m1             <= clear_p1;
    drain_m1             <= drain_p1;
    row_m1               <= row_p1;
  end

  // ===========================================================================
  // M2: exponent maximum, shift amounts
  // ===========================================================================

  logic [8:0] lane_maximum [4];
  logic [8:0] maximum;

  for (genvar k = 0; k < 4; k++) begin : g_lane_maximum
    assign lane_maximum[k] = {exponent_low_m1[k][8:6], lane_maximum_m1[k]};
  end

  mxu_exponent_maximum #(.INPUTS(4), .WIDTH(9)) u_maximum (
    .exponent (lane_maximum),
    .maximum  (maximum)
  );

  // Distances of 32 and more are clamped to 31, which the aligners also clear
  logic [4:0] distance_m2d [8];

  for (genvar i = 0; i < 8; i++) begin : g_distance
    logic [8:0] exponent;
    logic [8:0] difference;

    if (i % 2 == 0) begin : g_low
      assign exponent = exponent_low_m1[i/2];
    end else begin : g_high
      assign exponent = 9'(exponent_high_m1[i/2]);
    end

    assign difference      = maximum - exponent;
    assign distance_m2d[i] = (difference[8:5] != 4'd0) ? 5'd31 : difference[4:0];
  end

  // Position of tree bit 0 plus 4, in units where an FP32 value is m * 2^(p - 150)
  logic signed [10:0] position_offset;

  always_comb begin
    if (bf16_m1) begin
      position_offset = -11'sd122;
    end else begin
      position_offset = 11'sd118 - (a_e5m2_m1 ? 11'sd8 : 11'sd0) - (b_e5m2_m1 ? 11'sd8 : 11'sd0);
    end
  end

  logic [15:0]        product_m2  [4];
  logic [4:0]         distance_m2 [8];
  logic signed [10:0] tree_position_m2;
  logic [7:0]         negative_m2;
  logic               nan_m2;
  logic               positive_infinite_m2;
  logic               negative_infinite_m2;
  logic               bf16_m2;
  logic               drain_m2;
  acc_row_t           row_m2;

  always_ff @(posedge gated_clock[GATE_M2]) begin
    product_m2           <= product_m1;
    distance_m2          <= distance_m2d;
    tree_position_m2     <= $signed({2'b00, maximum}) + position_offset;
    negative_m2          <= negative_m1;
    nan_m2               <= nan_m1;
    positive_infinite_m2 <= positive_infinite_m1;
    negative_infinite_m2 <= negative_infinite_m1;
    bf16_m2              <= bf16_m1;
    clear_m2             <= clear_m1;
    drain_m2             <= drain_m1;
    row_m2               <= row_m1;
  end

  // ===========================================================================
  // X1: aligners, signed rows, first tree level
  // ===========================================================================

  // A product sits in a 24-bit field with 8 (BF16) or 16 (FP8) fraction bits.
  // A negative product enters as its one's complement, and the eight missing
  // units ride in free bit-0 slots of the carry rows and of a ninth row.
  logic [27:0] signed_row [9];

  for (genvar i = 0; i < 8; i++) begin : g_align
    logic [23:0] field;
    logic [23:0] aligned;

    if (i % 2 == 0) begin : g_low
      assign field = bf16_m2 ? {product_m2[i/2], 8'd0} : {product_m2[i/2][7:0], 16'd0};
    end else begin : g_high
      assign field = bf16_m2 ? 24'd0 : {product_m2[i/2][15:8], 16'd0};
    end

    mxu_aligner #(.WIDTH(24)) u_aligner (
      .value   (field),
      .shift   (distance_m2[i]),
      .shifted (aligned)
    );

    assign signed_row[i] = {{4{negative_m2[i]}}, aligned ^ {24{negative_m2[i]}}};
  end

  assign signed_row[8] = {27'd0, negative_m2[7]};

  // The top bits of a first-level sum repeat its bit 24, and those of a
  // carry row its bit 25, so only the bits below are stored
  logic [27:0] first_sum   [3];
  logic [27:0] first_carry [3];

  for (genvar i = 0; i < 3; i++) begin : g_first_level
    mxu_carry_save_adder #(.WIDTH(28)) u_csa (
      .x        (signed_row[3*i]),
      .y        (signed_row[3*i+1]),
      .z        (signed_row[3*i+2]),
      .carry_in (negative_m2[i]),
      .sum      (first_sum[i]),
      .carry    (first_carry[i])
    );

    always_comb begin
      assert ((|(first_sum[i][27:25] ^ {3{first_sum[i][24]}}) | |(first_carry[i][27:26] ^ {2{first_carry[i][25]}}))
              !== 1'b1);
    end
  end

  logic [24:0]        tree_sum_x1   [3];
  logic [25:0]        tree_carry_x1 [3];
  logic [3:0]         tree_unit_x1;
  logic signed [10:0] tree_position_x1;
  logic               nan_x1;
  logic               positive_infinite_x1;
  logic               negative_infinite_x1;
  logic               clear_x1;
  logic               drain_x1;

  always_ff @(posedge gated_clock[GATE_X1]) begin
    for (int i = 0; i < 3; i++) begin
      tree_sum_x1[i]   <= first_sum[i][24:0];
      tree_carry_x1[i] <= first_carry[i][25:0];
    end
    tree_unit_x1         <= negative_m2[6:3];
    tree_position_x1     <= tree_position_m2;
    nan_x1               <= nan_m2;
    positive_infinite_x1 <= positive_infinite_m2;
    negative_infinite_x1 <= negative_infinite_m2;
    clear_x1             <= clear_m2;
    drain_x1             <= drain_m2;
    acc_read_row         <= row_m2;
  end

  // ===========================================================================
  // T1: tree and carry-propagate add, accumulator read
  // ===========================================================================

  logic [27:0] tree_row [6];
  logic [27:0] tree_sum;
  logic [27:0] tree_carry;

  for (genvar i = 0; i < 3; i++) begin : g_tree_row
    assign tree_row[2*i]   = {{3{tree_sum_x1[i][24]}}, tree_sum_x1[i]};
    assign tree_row[2*i+1] = {{2{tree_carry_x1[i][25]}}, tree_carry_x1[i]};
  end

  mxu_carry_save_tree u_tree (
    .row   (tree_row),
    .unit  (tree_unit_x1),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  logic [27:0]        total_t1;
  logic signed [10:0] tree_position_t1;
  logic               nan_t1;
  logic               positive_infinite_t1;
  logic               negative_infinite_t1;
  logic               clear_t1;
  logic               drain_t1;
  acc_row_t           row_t1;

  always_ff @(posedge gated_clock[GATE_T1]) begin
    total_t1             <= tree_sum + tree_carry;
    tree_position_t1     <= tree_position_x1;
    nan_t1               <= nan_x1;
    positive_infinite_t1 <= positive_infinite_x1;
    negative_infinite_t1 <= negative_infinite_x1;
    clear_t1             <= clear_x1;
    drain_t1             <= drain_x1;
    row_t1               <= acc_read_row;
  end

  // ===========================================================================
  // A1: tree normalize, accumulator decode, exponent compare
  // ===========================================================================

  // The shift is counted on the sign-flipped sum in parallel with the negate.
  // It is one short when the sum is minus a power of two, so the significand
  // lands with its leading one in bit 26 or 27 and bit 27 is taken as nominal.
  logic               total_negative;
  logic [27:0]        total_magnitude;
  logic [26:0]        total_flipped;
  logic [4:0]         total_shift;
  logic [27:0]        tree_significand;
  logic               tree_zero;
  logic signed [10:0] tree_exponent;

  assign total_negative   = total_t1[27];
  assign total_magnitude  = total_negative ? (28'd0 - total_t1) : total_t1;
  assign total_flipped    = total_t1[26:0] ^ {27{total_negative}};
  assign tree_zero        = (total_t1 == 28'd0);
  assign tree_significand = total_magnitude << total_shift;
  assign tree_exponent    = tree_position_t1 - $signed({6'd0, total_shift});

  mxu_leading_zeros #(.WIDTH(27)) u_tree_shift (
    .value (total_flipped),
    .count (total_shift)
  );

  // Accumulator, +0 on a clear row
  logic [31:0] accumulator;
  logic        accumulator_normal;
  logic        accumulator_saturated;
  logic        accumulator_nan;
  logic        accumulator_infinite;
  logic [7:0]  accumulator_exponent;
  logic        positive_infinite;
  logic        negative_infinite;

  assign accumulator           = clear_t1 ? 32'd0 : acc_read_data;
  assign accumulator_normal    = (accumulator[30:23] != 8'd0);
  assign accumulator_saturated = (accumulator[30:23] == 8'hFF);
  assign accumulator_nan       = accumulator_saturated && (accumulator[22:0] != 23'd0);
  assign accumulator_infinite  = accumulator_saturated && (accumulator[22:0] == 23'd0);
  assign accumulator_exponent  = accumulator_normal ? accumulator[30:23] : 8'd1;
  assign positive_infinite     = positive_infinite_t1 || (accumulator_infinite && !accumulator[31]);
  assign negative_infinite     = negative_infinite_t1 || (accumulator_infinite && accumulator[31]);

  // The operand with the higher leading bit becomes the larger one. A zero
  // tree sum is always the smaller one. Both differences are three-operand
  // sums, so the shift count does not wait for the tree exponent.
  logic signed [10:0] exponent_difference;
  logic signed [10:0] exponent_reverse;
  logic [4:0]         difference_clamped;
  logic [4:0]         reverse_clamped;
  logic               swap;

  assign exponent_difference = tree_position_t1 - $signed({6'd0, total_shift})
                             - $signed({3'd0, accumulator_exponent});
  assign exponent_reverse    = $signed({3'd0, accumulator_exponent}) + $signed({6'd0, total_shift})
                             - tree_position_t1;
  assign difference_clamped  = (exponent_difference[10:5] != 6'd0) ? 5'd31 : exponent_difference[4:0];
  assign reverse_clamped     = (exponent_reverse[10:5] != 6'd0) ? 5'd31 : exponent_reverse[4:0];
  assign swap                = tree_zero || exponent_difference[10];

  logic [27:0]        tree_significand_a1;
  logic               tree_negative_a1;
  logic [23:0]        accumulator_significand_a1;
  logic               accumulator_sign_a1;
  logic               swap_a1;
  logic [4:0]         distance_a1;
  logic signed [10:0] base_exponent_a1;
  logic               nan_a1;
  logic               infinite_a1;
  logic               infinite_sign_a1;
  logic               drain_a1;
  acc_row_t           row_a1;

  always_ff @(posedge gated_clock[GATE_A1]) begin
    tree_significand_a1        <= tree_significand;
    tree_negative_a1           <= total_negative;
    accumulator_significand_a1 <= {accumulator_normal, accumulator[22:0]};
    accumulator_sign_a1        <= accumulator[31];
    swap_a1                    <= swap;
    distance_a1                <= swap ? reverse_clamped : difference_clamped;
    base_exponent_a1           <= swap ? $signed({3'd0, accumulator_exponent}) : tree_exponent;
    nan_a1                     <= nan_t1 || accumulator_nan || (positive_infinite && negative_infinite);
    infinite_a1                <= positive_infinite || negative_infinite;
    infinite_sign_a1           <= negative_infinite;
    drain_a1                   <= drain_t1;
    row_a1                     <= row_t1;
  end

  // ===========================================================================
  // A2: swap and align
  // ===========================================================================

  // Window bit 28 holds the larger operand's nominal leading bit. The smaller
  // operand is shifted right into the window and the rest into the sticky bit.
  // Window bit 0 of the larger operand is always 0 and is not stored.
  logic [28:0] tree_window;
  logic [28:0] accumulator_window;
  logic [28:0] smaller_unaligned;
  logic [28:0] smaller_a2d;
  logic        sticky_a2d;

  assign tree_window        = {tree_significand_a1, 1'b0};
  assign accumulator_window = {accumulator_significand_a1, 5'd0};
  assign smaller_unaligned  = swap_a1 ? tree_window : accumulator_window;

  mxu_aligner #(.WIDTH(29)) u_accumulate_aligner (
    .value   (smaller_unaligned),
    .shift   (distance_a1),
    .shifted (smaller_a2d)
  );

  assign sticky_a2d = |(smaller_unaligned & ~({29{1'b1}} << distance_a1));

  logic [28:1]        larger_a2;
  logic [28:0]        smaller_a2;
  logic               sticky_a2;
  logic               subtract_a2;
  logic               larger_sign_a2;
  logic signed [10:0] base_exponent_a2;
  logic               nan_a2;
  logic               infinite_a2;
  logic               infinite_sign_a2;
  logic               drain_a2;
  acc_row_t           row_a2;

  always_ff @(posedge gated_clock[GATE_A2]) begin
    larger_a2        <= swap_a1 ? accumulator_window[28:1] : tree_window[28:1];
    smaller_a2       <= smaller_a2d;
    sticky_a2        <= sticky_a2d;
    subtract_a2      <= tree_negative_a1 ^ accumulator_sign_a1;
    larger_sign_a2   <= swap_a1 ? accumulator_sign_a1 : tree_negative_a1;
    base_exponent_a2 <= base_exponent_a1;
    nan_a2           <= nan_a1;
    infinite_a2      <= infinite_a1;
    infinite_sign_a2 <= infinite_sign_a1;
    drain_a2         <= drain_a1;
    row_a2           <= row_a1;
  end

  // ===========================================================================
  // A3: add
  // ===========================================================================

  logic [30:0] magnitude_a3d;
  logic        negative_a3d;

  mxu_accumulator_adder u_adder (
    .larger    ({larger_a2, 1'b0}),
    .smaller   (smaller_a2),
    .sticky    (sticky_a2),
    .subtract  (subtract_a2),
    .magnitude (magnitude_a3d),
    .negative  (negative_a3d)
  );

  logic [30:0]        magnitude_a3;
  logic               sign_a3;
  logic signed [10:0] base_exponent_a3;
  logic               nan_a3;
  logic               infinite_a3;
  logic               infinite_sign_a3;
  logic               drain_a3;
  acc_row_t           row_a3;

  always_ff @(posedge gated_clock[GATE_A3]) begin
    magnitude_a3     <= magnitude_a3d;
    sign_a3          <= larger_sign_a2 ^ negative_a3d;
    base_exponent_a3 <= base_exponent_a2;
    nan_a3           <= nan_a2;
    infinite_a3      <= infinite_a2;
    infinite_sign_a3 <= infinite_sign_a2;
    drain_a3         <= drain_a2;
    row_a3           <= row_a2;
  end

  // ===========================================================================
  // A4: normalize
  // ===========================================================================

  // Sum bit 30 is one place above window bit 28, and bit 0 is the sticky bit
  logic [4:0]  sum_shift;
  logic [30:0] sum_normalized;

  mxu_leading_zeros #(.WIDTH(31)) u_sum_shift (
    .value (magnitude_a3),
    .count (sum_shift)
  );

  assign sum_normalized = magnitude_a3 << sum_shift;

  logic [23:0]        significand_a4;
  logic               guard_a4;
  logic               sticky_a4;
  logic               zero_a4;
  logic               sign_a4;
  logic signed [10:0] exponent_a4;
  logic               nan_a4;
  logic               infinite_a4;
  logic               infinite_sign_a4;
  acc_row_t           row_a4;

  always_ff @(posedge gated_clock[GATE_A4]) begin
    significand_a4   <= sum_normalized[30:7];
    guard_a4         <= sum_normalized[6];
    sticky_a4        <= |sum_normalized[5:0];
    zero_a4          <= (magnitude_a3 == 31'd0);
    sign_a4          <= sign_a3;
    exponent_a4      <= base_exponent_a3 + 11'sd1 - $signed({6'd0, sum_shift});
    nan_a4           <= nan_a3;
    infinite_a4      <= infinite_a3;
    infinite_sign_a4 <= infinite_sign_a3;
    drain_a4         <= drain_a3;
    row_a4           <= row_a3;
  end

  // ===========================================================================
  // A5: round, accumulator write and result
  // ===========================================================================

  logic [31:0] rounded;

  mxu_rounder u_rounder (
    .sign          (sign_a4),
    .exponent      (exponent_a4),
    .significand   (significand_a4),
    .guard         (guard_a4),
    .sticky        (sticky_a4),
    .zero          (zero_a4),
    .not_a_number  (nan_a4),
    .infinite      (infinite_a4),
    .infinite_sign (infinite_sign_a4),
    .result        (rounded)
  );

  always_ff @(posedge gated_clock[GATE_A5]) begin
    acc_write_data <= rounded;
    acc_write_row  <= row_a4;
  end

  assign result_data = acc_write_data;

  // ===========================================================================
  // Assertions
  // ===========================================================================

`ifndef SYNTHESIS
  // Checks wait for the first reset, because gate-level runs start from
  // random state, and pass unknown values, which idle stages hold in a
  // four-state simulation
  bit checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // BF16 pairs only with BF16, and format 3 is never issued
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (row_valid && !(((row_a_format == FMT_BF16) == (row_b_format == FMT_BF16))
                    && (row_a_format != 2'd3) && (row_b_format != 2'd3))) !== 1'b1);

  // A shadow write never lands on the swap edge that reads the shadow
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (shadow_write && row_valid && row_swap) !== 1'b1);
`endif

endmodule
