`timescale 1ns/1ps

module feq_power_top;

  feq_tb tb ();

  // ACTIVITY WINDOW
  // The simulator records the activity of tb.dut from +power_from_ns on. The run ends at
  // +power_to_ns, so the record stops at the end of the window.
  realtime from_ns = 0.0;
  realtime to_ns = 0.0;

  initial begin
    if ($value$plusargs("power_to_ns=%f", to_ns)) begin
      void'($value$plusargs("power_from_ns=%f", from_ns));
      if (to_ns <= from_ns) begin
        $fatal(1, "power window: +power_to_ns %.1f is not after +power_from_ns %.1f", to_ns, from_ns);
      end
      #(to_ns);
      $display("POWER WINDOW %.1f %.1f", from_ns, $realtime);
      $finish;
    end
  end

endmodule
