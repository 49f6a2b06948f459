// =============================================================================
// mxu_ref_pkg.sv : bit-exact reference model of one column
// =============================================================================

package mxu_ref_pkg;

  import mxu_pkg::*;

  // ===========================================================================
  // Types and constants
  // ===========================================================================

  localparam logic [31:0] REF_NAN = 32'h7FC0_0000;

  // Every aligned sum fits: operands span 2^-274 to 2^260, plus a sign bit
  localparam int WIDE = 544;

  typedef struct packed {
    logic               nan;
    logic               inf;
    logic               sign;
    logic [7:0]         significand;
    logic signed [15:0] exponent;
  } ref_element_t;

  typedef struct packed {
    logic               nan;
    logic               inf;
    logic               invalid;
    logic               sign;
    logic [15:0]        significand;
    logic signed [15:0] exponent;
  } ref_product_t;

  typedef ref_product_t ref_products_t [8];

  // ===========================================================================
  // Operand decoding
  // ===========================================================================

  function automatic ref_element_t ref_decode_bf16(input logic [15:0] bits);
    ref_element_t element;
    logic [7:0]   biased;
    logic [6:0]   fraction;

    biased   = bits[14:7];
    fraction = bits[6:0];

    element      = '0;
    element.sign = bits[15];
    if (biased == 8'hFF) begin
      element.nan = (fraction != 0);
      element.inf = (fraction == 0);
    end else if (biased == 0) begin
      element.significand = {1'b0, fraction};
      element.exponent    = -133;
    end else begin
      element.significand = {1'b1, fraction};
      element.exponent    = $signed({8'd0, biased}) - 134;
    end
    return element;
  endfunction

  function automatic ref_element_t ref_decode_e4m3(input logic [7:0] bits);
    ref_element_t element;
    logic [3:0]   biased;
    logic [2:0]   fraction;

    biased   = bits[6:3];
    fraction = bits[2:0];

    element      = '0;
    element.sign = bits[7];
    if (biased == 4'hF && fraction == 3'h7) begin
      element.nan = 1'b1;
    end else if (biased == 0) begin
      element.significand = {5'd0, fraction};
      element.exponent    = -9;
    end else begin
      element.significand = {4'd0, 1'b1, fraction};
      element.exponent    = $signed({12'd0, biased}) - 10;
    end
    return element;
  endfunction

  function automatic ref_element_t ref_decode_e5m2(input logic [7:0] bits);
    ref_element_t element;
    logic [4:0]   biased;
    logic [1:0]   fraction;

    biased   = bits[6:2];
    fraction = bits[1:0];

    element      = '0;
    element.sign = bits[7];
    if (biased == 5'h1F) begin
      element.nan = (fraction != 0);
      element.inf = (fraction == 0);
    end else if (biased == 0) begin
      element.significand = {5'd0, fraction, 1'b0};
      element.exponent    = -17;
    end else begin
      element.significand = {4'd0, 1'b1, fraction, 1'b0};
      element.exponent    = $signed({11'd0, biased}) - 18;
    end
    return element;
  endfunction

  // Element i of a word, in the word's own format
  function automatic ref_element_t ref_decode_element(
      input logic [63:0] word, input logic [1:0] format, input int index);
    if (format == FMT_BF16) begin
      return ref_decode_bf16(word[16*index +: 16]);
    end else if (format == FMT_E4M3) begin
      return ref_decode_e4m3(word[8*index +: 8]);
    end else begin
      return ref_decode_e5m2(word[8*index +: 8]);
    end
  endfunction

  // ===========================================================================
  // Products
  // ===========================================================================

  function automatic ref_product_t ref_multiply(input ref_element_t a, input ref_element_t b);
    ref_product_t product;
    logic         a_zero;
    logic         b_zero;

    a_zero = !a.inf && !a.nan && a.significand == 0;
    b_zero = !b.inf && !b.nan && b.significand == 0;

    product             = '0;
    product.nan         = a.nan || b.nan;
    product.inf         = (a.inf || b.inf) && !a_zero && !b_zero;
    product.invalid     = (a.inf && b_zero) || (b.inf && a_zero);
    product.sign        = a.sign ^ b.sign;
    product.significand = a.significand * b.significand;
    product.exponent    = a.exponent + b.exponent;
    return product;
  endfunction

  function automatic void ref_multiply_words(
      input  logic [63:0]   a_word,
      input  logic [63:0]   b_word,
      input  logic [1:0]    a_format,
      input  logic [1:0]    b_format,
      output ref_products_t products,
      output int            count);
    count = (a_format == FMT_BF16) ? 4 : 8;
    for (int i = 0; i < 8; i++) begin
      products[i] = '0;
      if (i < count) begin
        products[i] = ref_multiply(ref_decode_element(a_word, a_format, i),
                                   ref_decode_element(b_word, b_format, i));
      end
    end
  endfunction

  // ===========================================================================
  // Alignment and tree
  // ===========================================================================

  // Largest exponent over the non-zero products, and whether one exists
  function automatic logic ref_max_exponent(
      input  ref_products_t      products,
      input  int                 count,
      output logic signed [15:0] exponent_max);
    logic found;

    found        = 1'b0;
    exponent_max = '0;
    for (int i = 0; i < count; i++) begin
      if (products[i].significand != 0 && (!found || products[i].exponent > exponent_max)) begin
        exponent_max = products[i].exponent;
        found        = 1'b1;
      end
    end
    return found;
  endfunction

  function automatic logic [23:0] ref_align(
      input logic [15:0] significand, input int shift, input int fraction_bits);
    logic [23:0] field;

    field = 24'(significand) << fraction_bits;
    if (shift >= 24) begin
      return '0;
    end
    return field >> shift;
  endfunction

  function automatic logic signed [27:0] ref_tree_sum(
      input ref_products_t      products,
      input int                 count,
      input logic signed [15:0] exponent_max,
      input int                 fraction_bits);
    logic signed [27:0] sum;
    logic signed [27:0] aligned;

    sum = '0;
    for (int i = 0; i < count; i++) begin
      if (products[i].significand != 0) begin
        aligned = $signed({4'd0, ref_align(products[i].significand,
                                           int'(exponent_max) - int'(products[i].exponent),
                                           fraction_bits)});
        sum     = products[i].sign ? sum - aligned : sum + aligned;
      end
    end
    return sum;
  endfunction

  // ===========================================================================
  // Accumulation
  // ===========================================================================

  function automatic logic ref_fp32_is_nan(input logic [30:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 0;
  endfunction

  function automatic logic ref_fp32_is_inf(input logic [30:0] value);
    return value[30:23] == 8'hFF && value[22:0] == 0;
  endfunction

  // Finite FP32 as a signed significand and the exponent of its lowest bit
  function automatic void ref_fp32_split(
      input  logic [31:0]        value,
      output logic signed [25:0] significand,
      output int                 exponent);
    logic [23:0] magnitude;

    if (value[30:23] == 0) begin
      magnitude = {1'b0, value[22:0]};
      exponent  = -149;
    end else begin
      magnitude = {1'b1, value[22:0]};
      exponent  = int'(value[30:23]) - 150;
    end
    significand = value[31] ? -$signed({2'b00, magnitude}) : $signed({2'b00, magnitude});
  endfunction

  // Exact C + T * 2^tree_exponent with one round to nearest even
  function automatic logic [31:0] ref_accumulate(
      input logic [31:0]        acc,
      input logic signed [27:0] tree,
      input int                 tree_exponent);
    logic signed [25:0]     acc_significand;
    int                     acc_exponent;
    int                     lsb;
    logic signed [WIDE-1:0] sum;
    logic [WIDE-1:0]        magnitude;
    logic                   sign;
    int                     top;
    int                     shift;
    logic [24:0]            kept;
    logic                   guard;
    logic                   sticky;
    int                     exponent;

    ref_fp32_split(acc, acc_significand, acc_exponent);

    // Common lowest bit
    lsb = (tree == 0 || acc_exponent < tree_exponent) ? acc_exponent : tree_exponent;
    sum = (WIDE'(acc_significand) <<< (acc_exponent - lsb));
    if (tree != 0) begin
      sum = sum + (WIDE'(tree) <<< (tree_exponent - lsb));
    end

    if (sum == 0) begin
      return 32'h0000_0000;
    end

    sign      = sum[WIDE-1];
    magnitude = sign ? -sum : sum;

    top = 0;
    for (int i = WIDE - 1; i >= 0; i--) begin
      if (magnitude[i]) begin
        top = i;
        break;
      end
    end

    // Round to 24 significant bits
    if (top <= 23) begin
      kept = 25'(magnitude << (23 - top));
    end else begin
      shift  = top - 23;
      kept   = 25'(magnitude >> shift);
      guard  = magnitude[shift-1];
      sticky = (magnitude & ((WIDE'(1) << (shift - 1)) - 1)) != 0;
      if (guard && (sticky || kept[0])) begin
        kept = kept + 1;
      end
    end
    exponent = top + lsb;
    if (kept[24]) begin
      kept     = kept >> 1;
      exponent = exponent + 1;
    end

    // Range of the result
    if (exponent >= 128) begin
      return {sign, 8'hFF, 23'd0};
    end
    if (exponent < -126) begin
      return {sign, 31'd0};
    end
    return {sign, 8'(exponent + 127), kept[22:0]};
  endfunction

  // ===========================================================================
  // Column
  // ===========================================================================

  function automatic logic [31:0] mxu_ref_column(
      input logic [31:0] acc,
      input logic        clear,
      input logic [63:0] a_word,
      input logic [63:0] b_word,
      input logic [1:0]  a_format,
      input logic [1:0]  b_format);
    logic [31:0]        c;
    ref_products_t      products;
    int                 count;
    int                 fraction_bits;
    logic               any_nan;
    logic               any_invalid;
    logic               positive_inf;
    logic               negative_inf;
    logic signed [15:0] exponent_max;
    logic signed [27:0] tree;

    c = clear ? 32'h0000_0000 : acc;

    ref_multiply_words(a_word, b_word, a_format, b_format, products, count);
    fraction_bits = (a_format == FMT_BF16) ? 8 : 16;

    // Special values
    any_nan      = ref_fp32_is_nan(c[30:0]);
    any_invalid  = 1'b0;
    positive_inf = ref_fp32_is_inf(c[30:0]) && !c[31];
    negative_inf = ref_fp32_is_inf(c[30:0]) && c[31];
    for (int i = 0; i < count; i++) begin
      any_nan      |= products[i].nan;
      any_invalid  |= products[i].invalid;
      positive_inf |= products[i].inf && !products[i].sign;
      negative_inf |= products[i].inf && products[i].sign;
    end

    if (any_nan || any_invalid || (positive_inf && negative_inf)) begin
      return REF_NAN;
    end
    if (positive_inf) begin
      return 32'h7F80_0000;
    end
    if (negative_inf) begin
      return 32'hFF80_0000;
    end

    // Finite sum
    if (!ref_max_exponent(products, count, exponent_max)) begin
      return ref_accumulate(c, '0, 0);
    end
    tree = ref_tree_sum(products, count, exponent_max, fraction_bits);
    return ref_accumulate(c, tree, int'(exponent_max) - fraction_bits);
  endfunction

  // ===========================================================================
  // Testbench helpers
  // ===========================================================================

  function automatic real ref_power_of_two(input int exponent);
    real value;

    value = 1.0;
    for (int i = 0; i < exponent; i++) begin
      value = value * 2.0;
    end
    for (int i = 0; i > exponent; i--) begin
      value = value / 2.0;
    end
    return value;
  endfunction

  // Exact value of a finite FP32, for messages
  function automatic real mxu_ref_fp32_to_real(input logic [31:0] value);
    logic signed [25:0] significand;
    int                 exponent;

    ref_fp32_split(value, significand, exponent);
    return real'(significand) * ref_power_of_two(exponent);
  endfunction

  // Exact value of a BF16, E4M3 or E5M2 element in the low bits. NaN and
  // infinity give 0.0, so check them first.
  function automatic real mxu_ref_element_to_real(input logic [15:0] bits, input logic [1:0] format);
    ref_element_t element;
    real          value;

    element = ref_decode_element({48'd0, bits}, format, 0);
    if (element.nan || element.inf) begin
      return 0.0;
    end
    value = real'(element.significand) * ref_power_of_two(int'(element.exponent));
    return element.sign ? -value : value;
  endfunction

  // Round a real to a binary format with round to nearest even. A format
  // without infinity (E4M3) returns NaN on overflow, as the OCP FP8 formats
  // without saturation do.
  function automatic logic [31:0] ref_encode(
      input real value,
      input int  exponent_bits,
      input int  fraction_bits,
      input bit  has_infinity);
    int          bias;
    int          exponent_top;
    logic        sign;
    real         magnitude;
    int          exponent;
    int          biased;
    real         scaled;
    longint      integral;
    real         remainder;
    logic [31:0] fields;
    logic [31:0] nan;
    logic [31:0] infinity;

    bias         = (1 << (exponent_bits - 1)) - 1;
    exponent_top = (1 << exponent_bits) - 1;
    nan          = has_infinity ? ((exponent_top << fraction_bits) | (1 << (fraction_bits - 1)))
                                : ((exponent_top << fraction_bits) | ((1 << fraction_bits) - 1));
    infinity     = exponent_top << fraction_bits;

    if (value != value) begin
      return nan;
    end

    // A real -0.0 is told from +0.0 only by the sign of its reciprocal
    sign      = value < 0.0 || (value == 0.0 && 1.0 / value < 0.0);
    magnitude = sign ? -value : value;
    fields    = '0;

    if (magnitude != 0.0) begin
      // Binade of the value, limited so that an infinite real ends
      exponent = 0;
      while (magnitude >= ref_power_of_two(exponent + 1) && exponent < 1024) begin
        exponent++;
      end
      while (magnitude < ref_power_of_two(exponent) && exponent > 1 - bias) begin
        exponent--;
      end
      if (exponent > exponent_top - bias) begin
        return (has_infinity ? infinity : nan) | (32'(sign) << (exponent_bits + fraction_bits));
      end

      // Significand with round to nearest even
      scaled    = magnitude * ref_power_of_two(fraction_bits - exponent);
      integral  = longint'(scaled);
      if (real'(integral) > scaled) begin
        integral = integral - 1;
      end
      remainder = scaled - real'(integral);
      if (remainder > 0.5 || (remainder == 0.5 && integral[0])) begin
        integral = integral + 1;
      end

      if (integral >= (longint'(2) << fraction_bits)) begin
        integral = integral >> 1;
        exponent = exponent + 1;
      end
      biased = (integral >= (longint'(1) << fraction_bits)) ? exponent + bias : 0;
      fields = (32'(biased) << fraction_bits) | 32'(integral & ((longint'(1) << fraction_bits) - 1));

      // Overflow
      if (has_infinity && biased >= exponent_top) begin
        fields = infinity;
      end else if (!has_infinity && (biased > exponent_top || fields == nan)) begin
        return nan | (32'(sign) << (exponent_bits + fraction_bits));
      end
    end
    return fields | (32'(sign) << (exponent_bits + fraction_bits));
  endfunction

  function automatic logic [15:0] mxu_ref_encode_bf16(input real value);
    return 16'(ref_encode(value, 8, 7, 1'b1));
  endfunction

  function automatic logic [7:0] mxu_ref_encode_e4m3(input real value);
    return 8'(ref_encode(value, 4, 3, 1'b0));
  endfunction

  function automatic logic [7:0] mxu_ref_encode_e5m2(input real value);
    return 8'(ref_encode(value, 5, 2, 1'b1));
  endfunction

  function automatic logic [31:0] mxu_ref_encode_fp32(input real value);
    return ref_encode(value, 8, 23, 1'b1);
  endfunction

endpackage
