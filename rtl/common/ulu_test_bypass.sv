module ulu_test_bypass (
  input  logic test_mode,
  input  logic test_value,
  input  logic func_value,
  output logic value
);

  // The choice is written as two kept AND terms and their OR, so that
  // synthesis cannot fold it into a form with a term that reads the test
  // side and the functional side together. With test_mode held at 0 the
  // test side then stops at its own AND gate, which is what the crossing
  // check of the reset synchronizers needs to see.
  (* keep *) logic test_term;
  (* keep *) logic func_term;

  assign test_term = test_mode & test_value;
  assign func_term = !test_mode & func_value;
  assign value     = test_term | func_term;

endmodule
