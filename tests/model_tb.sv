// =============================================================================
// model_tb.sv : reference model against the numerics cases
// =============================================================================

module model_tb;

  import mxu_pkg::*;
  import mxu_ref_pkg::*;

  string       path;
  string       group;
  string       text;
  int          file;
  int          fields;
  int          line_number;
  int          passed;
  int          failed;
  logic [31:0] acc;
  logic        clear;
  logic [63:0] a_word;
  logic [63:0] b_word;
  logic [1:0]  a_format;
  logic [1:0]  b_format;
  logic [31:0] expected;
  logic [31:0] result;

  task automatic check_encoder(input logic [15:0] code, input logic [1:0] format);
    real         value;
    logic [15:0] encoded;
    logic        special;

    value = mxu_ref_element_to_real(code, format);
    case (format)
      FMT_BF16: begin
        special = code[14:7] == 8'hFF;
        encoded = mxu_ref_encode_bf16(value);
      end
      FMT_E4M3: begin
        special = code[6:0] == 7'h7F;
        encoded = {8'd0, mxu_ref_encode_e4m3(value)};
      end
      default: begin
        special = code[6:2] == 5'h1F;
        encoded = {8'd0, mxu_ref_encode_e5m2(value)};
      end
    endcase
    if (special) begin
      return;
    end

    if (encoded === code) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL encoder, format %0d: code %h (%.10g) encodes as %h", format, code, value, encoded);
      end
    end
  endtask

  task automatic check_rounding(input string name, input logic [31:0] encoded, input logic [31:0] wanted);
    if (encoded === wanted) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL encoder rounding %s: %h, expected %h", name, encoded, wanted);
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", path)) begin
      path = "tests/cases/numerics.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    passed      = 0;
    failed      = 0;
    line_number = 0;
    group       = "";

    while ($fgets(text, file) != 0) begin
      line_number++;

      // Comments name the group of the cases below
      if (text.len() < 2 || text[0] == "#") begin
        if (text.len() > 2) begin
          group = text.substr(2, text.len() - 2);
        end
        continue;
      end

      fields = $sscanf(text, "%h %h %h %h %h %h %h",
                       acc, clear, a_word, b_word, a_format, b_format, expected);
      if (fields != 7) begin
        $error("%s:%0d: %0d fields instead of 7", path, line_number, fields);
        failed++;
        continue;
      end

      result = mxu_ref_column(acc, clear, a_word, b_word, a_format, b_format);
      if (result === expected) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 20) begin
          $display("FAIL %s:%0d (%s): acc %h clear %0d a %h b %h formats %0d %0d: got %h (%.10g), expected %h (%.10g)",
                   path, line_number, group, acc, clear, a_word, b_word, a_format, b_format,
                   result, mxu_ref_fp32_to_real(result), expected, mxu_ref_fp32_to_real(expected));
        end
      end
    end
    $fclose(file);

    // An empty or unreadable file is a failure, not a pass
    if (passed + failed == 0) begin
      $fatal(1, "no cases in %s", path);
    end

    $display("%0d numerics cases read", passed + failed);

    // Encoders must return every finite element code from its own value
    for (int code = 0; code < 65536; code++) begin
      check_encoder(16'(code), FMT_BF16);
    end
    for (int code = 0; code < 256; code++) begin
      check_encoder(16'(code), FMT_E4M3);
      check_encoder(16'(code), FMT_E5M2);
    end

    // Encoder ties and overflow
    check_rounding("E4M3 464",      32'(mxu_ref_encode_e4m3(464.0)),                  32'h7E);
    check_rounding("E4M3 1.0625",   32'(mxu_ref_encode_e4m3(1.0625)),                 32'h38);
    check_rounding("E4M3 1.1875",   32'(mxu_ref_encode_e4m3(1.1875)),                 32'h3A);
    check_rounding("E4M3 1000",     32'(mxu_ref_encode_e4m3(1000.0)),                 32'h7F);
    check_rounding("E5M2 2^-17",    32'(mxu_ref_encode_e5m2(0.00000762939453125)),    32'h00);
    check_rounding("E5M2 3*2^-17",  32'(mxu_ref_encode_e5m2(0.00002288818359375)),    32'h02);
    check_rounding("E5M2 -1e6",     32'(mxu_ref_encode_e5m2(-1.0e6)),                 32'hFC);
    check_rounding("BF16 1+2^-8",   32'(mxu_ref_encode_bf16(1.00390625)),             32'h3F80);
    check_rounding("BF16 1+3*2^-8", 32'(mxu_ref_encode_bf16(1.01171875)),             32'h3F82);
    check_rounding("BF16 -1e39",    32'(mxu_ref_encode_bf16(-1.0e39)),                32'hFF80);
    check_rounding("FP32 0.1",      mxu_ref_encode_fp32(0.1),                         32'h3DCC_CCCD);
    check_rounding("FP32 2^-149",   mxu_ref_encode_fp32(mxu_ref_fp32_to_real(32'h1)), 32'h1);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
