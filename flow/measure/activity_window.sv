// ============================================================================
// activity_window.sv
// End of a run at its activity window's close
// ============================================================================

// The simulator counts activity from the window's start to the end of the
// run, so the run is ended at the window's end. Without +activity_to_ns the
// bench runs as it stands.
module activity_window;

  timeunit 1ns;
  timeprecision 1ps;

  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("activity_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("activity_from_ns=%f", from_ns))
        $fatal(1, "activity window: +activity_from_ns is needed with +activity_to_ns");
      if (to_ns <= from_ns)
        $fatal(1, "activity window: %0.3f ns ends before %0.3f ns", to_ns, from_ns);
      #(from_ns * 1ns);
      $display("ACTIVITY from %0.3f ns", $realtime);
      #((to_ns - from_ns) * 1ns);
      $display("ACTIVITY to %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule

bind dei_tb activity_window u_activity_window ();
