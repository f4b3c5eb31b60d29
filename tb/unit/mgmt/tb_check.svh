  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0.1f ns: %s", $realtime, what);
    end
  endtask

  // the closing line is read by the run script
  task automatic close(input string name);
    $display("%s: %0d passed, %0d failed", name, passed, failed);
    if (failed != 0)
      $fatal(1, "%s failed", name);
    $finish;
  endtask
