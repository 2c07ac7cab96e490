// Gated-clock edges of one kit clock-gate cell, checked against the bench's idle cycles
module ldet_gate_monitor
  import ldet_tb_pkg::*;
(
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  int slot = -1;
  string name;

  // A netlist keeps the RTL path as one escaped name, so we drop the escape and the bench part
  function automatic string gate_path(string path);
    string cleaned;
    int start;
    cleaned = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] != "\\" && path[i] != " ") cleaned = {cleaned, path.substr(i, i)};
    start = 0;
    for (int i = 0; i + 4 <= cleaned.len(); i++)
      if (cleaned.substr(i, i + 3) == "dut.") begin
        start = i + 4;
        break;
      end
    cleaned = cleaned.substr(start, cleaned.len() - 1);
    for (int i = cleaned.len() - 7; i >= 0; i--)
      if (cleaned.substr(i, i + 6) == ".u_cell") return cleaned.substr(0, i - 1);
    return cleaned;
  endfunction

  initial begin
    name = gate_path($sformatf("%m"));
    slot = gate_register(name);
  end

  // Edges at which the gated clock rises, or becomes unknown
  always @(posedge GCLK) begin
    if (slot >= 0) begin
      gate_edges[slot]++;
      if (gates_idle) begin
        gate_idle_edges[slot]++;
        if (gate_idle_edges[slot] <= 3)
          check_error($sformatf("clock gate %s passed an edge in an idle cycle (enable %b, scan_en %b)", name, ENA, SE));
      end
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R ldet_gate_monitor u_gate_monitor (.*);
