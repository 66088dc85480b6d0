// ---------------------------------------------------------------------
// tb_check.svh  Shared check and verdict tasks of the unit tests
// ---------------------------------------------------------------------

int failures = 0;
int checks   = 0;

// Watchdog, so that a hung test fails
initial begin
  #5ms;
  $fatal(1, "watchdog: test still running at %0t", $time);
end

task automatic check(input bit condition, input string what);
  checks++;
  if (!condition) begin
    failures++;
    $display("FAIL %0t %s", $time, what);
  end
endtask

task automatic finish_test(input string name);
  if (failures == 0 && checks > 0) begin
    $display("PASS %s: %0d checks", name, checks);
    $finish;
  end else begin
    $fatal(1, "%s: %0d of %0d checks failed", name, failures, checks);
  end
endtask
