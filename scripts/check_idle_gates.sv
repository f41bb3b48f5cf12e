// Edges passed by every clock gate of the RTL during the idle run of check_idle_tb.sv
`timescale 1ns/1ps

package idle_gates_pkg;

  bit   counting = 1'b0;
  event report;
  int   edges_of[string];

endpackage

module gate_edges (
  input logic gated_clk
);

  int edges = 0;

  always @(posedge gated_clk)
    if (idle_gates_pkg::counting)
      edges++;

  always @(idle_gates_pkg::report)
    idle_gates_pkg::edges_of[$sformatf("%m")] = edges;

endmodule

bind clock_gate gate_edges u_edges (.gated_clk(gated_clk));

module idle_gates;

  // The register port leaves reset at its third edge, which comes well within this time
  localparam int SETTLE_CYCLES = 200;

  // The track store's input register is loaded whenever trk_ready is high, and trk_ready
  // stays high through idle, so this gate alone is open by design.
  localparam string OPEN_IN_IDLE = "idle_tb.dut.u_track_store.u_input_gate.u_edges";

  int window_cycles;
  int opened;

  initial begin
    if (!$value$plusargs("gate_cycles=%d", window_cycles)) window_cycles = 1500;

    // window from both resets settled
    wait (!idle_tb.core_rst_n);
    @(posedge idle_tb.core_rst_n);
    repeat (SETTLE_CYCLES) @(posedge idle_tb.core_clk);
    idle_gates_pkg::counting = 1'b1;
    $display("idle gates: counting from %.3f ns for %0d core cycles", $realtime, window_cycles);
    repeat (window_cycles) @(posedge idle_tb.core_clk);
    idle_gates_pkg::counting = 1'b0;

    // verdict
    -> idle_gates_pkg::report;
    #0.001;
    opened = 0;
    foreach (idle_gates_pkg::edges_of[path]) begin
      if (idle_gates_pkg::edges_of[path] == 0)
        continue;
      if (path == OPEN_IN_IDLE) begin
        $display("idle gates: %s passed %0d edges, open by design", path, idle_gates_pkg::edges_of[path]);
        continue;
      end
      $display("idle gates: %s passed %0d edges", path, idle_gates_pkg::edges_of[path]);
      opened++;
    end
    if (idle_gates_pkg::edges_of.size() == 0)
      $fatal(1, "idle gates: fail, no clock gate was watched");
    if (opened != 0)
      $fatal(1, "idle gates: fail, %0d of %0d clock gates passed an edge in idle", opened, idle_gates_pkg::edges_of.size());
    $display("idle gates: pass, %0d clock gates watched, none but the one open by design passed an edge in %0d idle core cycles",
             idle_gates_pkg::edges_of.size(), window_cycles);
  end

endmodule
