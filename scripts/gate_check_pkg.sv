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
  string  unit_gates     [$];
  longint unit_closed    [$];

  // Held enable of every gate by its instance name, as seen at the edge
  bit open_now [string];

  function automatic void record(string name, longint closed, longint passed, longint opened, longint closes,
                                 longint unknown, string unit_gate, longint closed_in_unit);
    names.push_back(name);
    closed_cycles.push_back(closed);
    passed_edges.push_back(passed);
    open_edges.push_back(opened);
    closings.push_back(closes);
    unknown_cycles.push_back(unknown);
    unit_gates.push_back(unit_gate);
    unit_closed.push_back(closed_in_unit);
  endfunction

  // Instance name less its last part
  function automatic string scope_of(string name);
    for (int position = name.len() - 1; position > 0; position--) begin
      if (name[position] == ".") return name.substr(0, position - 1);
    end
    return "";
  endfunction

  // The gate named u_clock_gate in the nearest enclosing instance that has
  // one, or an empty name
  function automatic string unit_gate_of(string name);
    string scope;
    scope = scope_of(name);
    while (scope != "") begin
      string candidate;
      candidate = {scope, ".u_clock_gate"};
      if (candidate != name && open_now.exists(candidate)) return candidate;
      scope = scope_of(scope);
    end
    return "";
  endfunction

endpackage
