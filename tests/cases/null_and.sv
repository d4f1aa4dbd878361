// The form of condition that the completion-timeout revision's testbench
// avoids: a one-bit variable ANDed with a class handle's comparison to null.
// Release 5.046 of Verilator reduces 'found && handle == null' and
// 'found && !handle' to 'found' alone, while the comparison on its own and
// other operands read right. The sign-off command builds the testbench in Verilator, so its write
// expiry check once took a late packet for none. 'make null-and-case' builds
// and runs this case, and fails while the simulator still reads it wrongly.
package null_and_pkg;
  class item;
    int value;
  endclass
endpackage

module null_and;
  import null_and_pkg::*;
  int wrong;

  function automatic void judge(item handle, bit found);
    bit expected;

    // the expected value without the form under test
    expected = 0;
    if (found)
      if (handle == null)
        expected = 1;
    $display("handle %s, found %0d: found && handle == null gives %0d, expected %0d; found && !handle gives %0d",
             handle == null ? "null" : "set", found, found && handle == null, expected, found && !handle);
    if ((found && handle == null) != expected || (found && !handle) != expected)
      wrong++;
  endfunction

  initial begin
    item set;

    set = new();
    judge(null, 0);
    judge(null, 1);
    judge(set, 0);
    judge(set, 1);
    if (wrong > 0)
      $display("null_and: FAIL, %0d of 4 cases read wrongly", wrong);
    else
      $display("null_and: PASS, all 4 cases read right");
    $finish;
  end
endmodule
