// ---------------------------------------------------------------------------
// gate_check_pkg.sv : shared counts of the clock gate check
// ---------------------------------------------------------------------------

package gate_check_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  bit counting = 1'b0;
  bit finished = 1'b0;

  // One entry per bound gate monitor
  string  names          [$];
  longint closed_cycles  [$];
  longint passed_edges   [$];
  longint open_edges     [$];
  longint closings       [$];
  longint unknown_cycles [$];

  function automatic void record(string name, longint closed, longint passed, longint opened, longint closes,
                                 longint unknown);
    names.push_back(name);
    closed_cycles.push_back(closed);
    passed_edges.push_back(passed);
    open_edges.push_back(opened);
    closings.push_back(closes);
    unknown_cycles.push_back(unknown);
  endfunction

endpackage
