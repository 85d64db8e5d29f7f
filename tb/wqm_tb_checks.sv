`timescale 1ns/1ps

// One in the bench's model of every clock-gate cell. The enable is sampled at
// the rising edge that it acts on and judged at the falling edge after it,
// when the bench has decided whether that cycle was idle, so both simulators
// see one order.
module wqm_tb_gate_check (
  input wire CLK,
  input wire ENA
);

  string path;
  bit free_running;
  bit enabled;

  // CYCLES counts every cycle, so its gate is the one storage gate that is
  // open while idle. A netlist may write the index as [0], \[0\] or _0_, so
  // the first number after g_counter is taken, whatever stands around it.
  function automatic bit names_counter_zero(string name);
    string key;
    int i;
    key = "g_counter";
    for (int start = 0; start + key.len() <= name.len(); start++) begin
      if (name.substr(start, start + key.len() - 1) != key)
        continue;
      i = start + key.len();
      while (i < name.len() && (name[i] < "0" || name[i] > "9"))
        i++;
      return i < name.len() && name[i] == "0" && (i + 1 == name.len() || name[i + 1] < "0" || name[i + 1] > "9");
    end
    return 0;
  endfunction

  initial begin
    path = $sformatf("%m");
    free_running = names_counter_zero(path);
  end

  always @(posedge CLK)
    enabled <= (ENA === 1'b1);

  always @(negedge CLK)
    if (wqm_tb.gate_idle && enabled && !free_running)
      wqm_tb.fail($sformatf("clock gate %s is open in an idle cycle", path));

endmodule
