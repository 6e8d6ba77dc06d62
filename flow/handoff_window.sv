// Ends the bench's run at the end of a window, so that activity counted
// from its start covers exactly that window
module handoff_window;
  longint from_ps;
  longint to_ps;

  initial begin
    if (!$value$plusargs("window_from_ps=%d", from_ps) || !$value$plusargs("window_to_ps=%d", to_ps)
        || to_ps <= from_ps)
      $fatal(1, "handoff_window: give +window_from_ps and +window_to_ps");
    #(to_ps * 1ps);
    $display("HANDOFF WINDOW %0d to %0d ps", from_ps, to_ps);
    $finish;
  end
endmodule
