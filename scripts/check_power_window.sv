// Ends a testbench run at the close of its activity window
`timescale 1ns/1ps

module power_window;

  real end_ns;

  initial begin
    if (!$value$plusargs("window_end_ns=%f", end_ns)) begin
      $fatal(1, "power window: no end, give +window_end_ns=TIME");
    end
    #(end_ns);
    $display("power window: closed at %.1f ns", $realtime);
    $finish;
  end

endmodule
