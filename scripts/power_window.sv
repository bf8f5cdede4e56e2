`timescale 1ns/1ps

// ends the workload at the close of one activity window
module power_window;

  real stop_ns;

  initial begin
    if ($value$plusargs("window_end_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("POWER WINDOW END %.1f", $realtime);
      $finish;
    end
  end

endmodule
