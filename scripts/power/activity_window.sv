// ============================================================================
// activity_window.sv
// Second top beside the bench for activity counting
// ============================================================================

// The netlists sample their own nets into activity_count.cpp. Verilator's
// tracing cannot be used: with the bench's forked processes it stops in
// V3Localize, and without the bench's file it loses the design's scope.
module activity_window;

  import "DPI-C" function void activity_finish();

  // window of the first BIST run
  initial begin
    @(posedge sue_tb.mbist_start);
    $display("ACTIVITY mark bist_start_ns %0.3f", $realtime);
    @(posedge sue_tb.mbist_done);
    $display("ACTIVITY mark bist_done_ns %0.3f", $realtime);
  end

  // The counted run repeats a run that has passed, so it may stop once
  // its window has closed.
  real to_ns;
  initial begin
    if ($value$plusargs("activity_to_ns=%f", to_ns)) begin
      #(to_ns + 1.0);
      $display("ACTIVITY stop %0.3f ns", $realtime);
      $finish;
    end
  end

  final activity_finish();

endmodule
