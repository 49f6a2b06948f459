// =============================================================================
// model_tb.sv : reference model against the numerics cases
// =============================================================================

module model_tb;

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

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
