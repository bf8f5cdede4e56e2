module pmp_clock_mux (
  input  logic clock_func,
  input  logic clock_test,
  input  logic select,
  output logic clock_out
);

  assign clock_out = select ? clock_test : clock_func;

endmodule
