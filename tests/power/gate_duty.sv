// Clock-gate duty probe for the RTL bench (measurement only, not a check).
//
// Bound into every sch_clock_gate and into the bench, it counts, over a window of slots,
// the share of free-clock cycles in which each kind of gate has its enable high (kinds
// are instance paths without their indices), and for each tile the share of cycles in
// which its gate at the top is open and in which any gate below it, or one of its own
// SRAM gates, asks for an edge, or a register on the tile's clock (busy, overflow, the
// sweep) is about to change. The enables are read at the rising edge, as the gates'
// latches hold them.

package gate_duty_pkg;
  bit [7:0]       tile_asks;
  longint         open_count[string];
  longint         gate_count[string];
  int             first_slot = 64;
  int             last_slot = 159;
endpackage

module gate_duty_gate (input logic enable);
  string kind;
  int    tile = -1;

  initial begin
    string name;
    int    skip;
    name = $sformatf("%m");
    kind = "";
    skip = 0;
    for (int i = 0; i < name.len(); i++) begin
      byte c;
      c = name.getc(i);
      if (c == "[") skip = 1;
      else if (c == "]") skip = 0;
      else if (!skip && !(c >= "0" && c <= "9")) kind = {kind, string'(c)};
    end
    for (int i = 0; i + 7 < name.len(); i++) begin
      if ((name.substr(i, i + 6) == "u_tile_" || name.substr(i, i + 6) == "u_sram_")
          && name.getc(i + 7) >= "0" && name.getc(i + 7) <= "7") begin
        tile = name.getc(i + 7) - "0";
        break;
      end
    end
    if (gate_duty_pkg::gate_count.exists(kind)) gate_duty_pkg::gate_count[kind]++;
    else gate_duty_pkg::gate_count[kind] = 1;
  end

  always @(posedge desna_sch_tb.clk) begin
    if (desna_sch_tb.now_slot >= gate_duty_pkg::first_slot && desna_sch_tb.now_slot <= gate_duty_pkg::last_slot
        && enable === 1'b1) begin
      if (gate_duty_pkg::open_count.exists(kind)) gate_duty_pkg::open_count[kind]++;
      else gate_duty_pkg::open_count[kind] = 1;
    end
    if (tile >= 0 && enable === 1'b1) gate_duty_pkg::tile_asks[tile] = 1'b1;
  end
endmodule

module gate_duty_bench;
  longint   cycles = 0;
  longint   tile_open[8];
  longint   union_open[8];
  bit [7:0] tile_enable;
  bit [7:0] own_change;

  initial begin
    void'($value$plusargs("first_slot=%d", gate_duty_pkg::first_slot));
    void'($value$plusargs("last_slot=%d", gate_duty_pkg::last_slot));
  end

  always @(posedge desna_sch_tb.clk) begin
    tile_enable = desna_sch_tb.dut.tile_clock_enable;
    own_change[0] = desna_sch_tb.dut.u_tile_0.busy_next != desna_sch_tb.dut.u_tile_0.tile_busy || !desna_sch_tb.dut.u_tile_0.tile_ready;
    own_change[1] = desna_sch_tb.dut.u_tile_1.busy_next != desna_sch_tb.dut.u_tile_1.tile_busy || !desna_sch_tb.dut.u_tile_1.tile_ready;
    own_change[2] = desna_sch_tb.dut.u_tile_2.busy_next != desna_sch_tb.dut.u_tile_2.tile_busy || !desna_sch_tb.dut.u_tile_2.tile_ready;
    own_change[3] = desna_sch_tb.dut.u_tile_3.busy_next != desna_sch_tb.dut.u_tile_3.tile_busy || !desna_sch_tb.dut.u_tile_3.tile_ready;
    own_change[4] = desna_sch_tb.dut.u_tile_4.busy_next != desna_sch_tb.dut.u_tile_4.tile_busy || !desna_sch_tb.dut.u_tile_4.tile_ready;
    own_change[5] = desna_sch_tb.dut.u_tile_5.busy_next != desna_sch_tb.dut.u_tile_5.tile_busy || !desna_sch_tb.dut.u_tile_5.tile_ready;
    own_change[6] = desna_sch_tb.dut.u_tile_6.busy_next != desna_sch_tb.dut.u_tile_6.tile_busy || !desna_sch_tb.dut.u_tile_6.tile_ready;
    own_change[7] = desna_sch_tb.dut.u_tile_7.busy_next != desna_sch_tb.dut.u_tile_7.tile_busy || !desna_sch_tb.dut.u_tile_7.tile_ready;
  end

  // Read between the edges, after every gate has marked its tile, then cleared.
  always @(negedge desna_sch_tb.clk) begin
    if (desna_sch_tb.now_slot >= gate_duty_pkg::first_slot && desna_sch_tb.now_slot <= gate_duty_pkg::last_slot) begin
      cycles++;
      for (int t = 0; t < 8; t++) begin
        if (tile_enable[t]) tile_open[t]++;
        if (tile_enable[t] && (gate_duty_pkg::tile_asks[t] || own_change[t])) union_open[t]++;
      end
    end
    gate_duty_pkg::tile_asks = '0;
  end

  final begin
    if (cycles == 0) $error("gate duty: no cycle in slots %0d to %0d", gate_duty_pkg::first_slot, gate_duty_pkg::last_slot);
    for (int t = 0; t < 8; t++)
      $display("DUTY tile %0d cycles %0d tile_gate %0.2f union %0.2f", t, cycles,
               100.0 * tile_open[t] / cycles, 100.0 * union_open[t] / cycles);
    foreach (gate_duty_pkg::gate_count[k]) begin
      longint open;
      open = gate_duty_pkg::open_count.exists(k) ? gate_duty_pkg::open_count[k] : 0;
      $display("DUTY kind %s gates %0d open %0.2f", k, gate_duty_pkg::gate_count[k],
               100.0 * open / (cycles * gate_duty_pkg::gate_count[k]));
    end
  end
endmodule

bind sch_clock_gate gate_duty_gate u_gate_duty (.enable(enable));
bind desna_sch_tb gate_duty_bench u_gate_duty ();
