`timescale 1ns / 1ps

// Counts the edges and accesses of each macro clock pin, for a bench build outside the sign-off bench.
module macro_clock_probe #(
  parameter string PIN = "clk",
  parameter bit    GATED = 1'b0
) (
  input logic clock,        // the wrapper's clock of the port
  input logic macro_clock,
  input logic request       // the macro's enable of the port
);

  bit     counting;
  real    start_ns;
  real    end_ns;
  longint edges;
  longint accesses;
  longint lone_edges;
  longint lone_accesses;
  bit     edge_seen;
  bit     access_seen;

  function automatic bit inside_window();
    return counting && $realtime >= start_ns && $realtime < end_ns;
  endfunction

  // Without a window the whole run counts
  initial begin
    counting = $test$plusargs("macro_edges");
    start_ns = 0.0;
    end_ns = 1.0e12;
    void'($value$plusargs("macro_start_ns=%f", start_ns));
    void'($value$plusargs("macro_end_ns=%f", end_ns));
  end

  always @(posedge macro_clock) begin
    if (inside_window()) begin
      edges++;
      edge_seen = 1'b1;
    end
  end

  // The request is read as the macro takes it, before the edge's own updates
  always @(posedge clock) begin
    if (inside_window() && request) begin
      accesses++;
      access_seen = 1'b1;
    end
  end

  // Each cycle's edge and access are paired half a cycle later, so that their order within the edge's time step
  // does not matter
  always @(negedge clock) begin
    if (edge_seen && !access_seen)
      lone_edges++;
    if (access_seen && !edge_seen)
      lone_accesses++;
    edge_seen = 1'b0;
    access_seen = 1'b0;
  end

  final begin
    if (counting)
      $display("MACRO_PIN %m %s %0d %0d %0d %0d %0d", PIN, GATED, edges, accesses, lone_edges, lone_accesses);
  end

endmodule

// Counts the edges of a clock gate's output and the edges of its clock at which the enable alone holds the gate open
module clock_gate_probe (
  input logic clock,
  input logic enable,
  input logic gated_clock
);

  bit     counting;
  real    start_ns;
  real    end_ns;
  longint edges;
  longint enables;
  longint lone_edges;
  longint lone_enables;
  bit     edge_seen;
  bit     enable_seen;
  logic   enable_latch;

  function automatic bit inside_window();
    return counting && $realtime >= start_ns && $realtime < end_ns;
  endfunction

  initial begin
    counting = $test$plusargs("macro_edges");
    start_ns = 0.0;
    end_ns = 1.0e12;
    void'($value$plusargs("macro_start_ns=%f", start_ns));
    void'($value$plusargs("macro_end_ns=%f", end_ns));
  end

  // The enable is latched as the cell latches it, but without the test enable, so that an edge passed by the test
  // enable or by a fault inside the gate counts as an edge without an enable
  always_latch begin
    if (!clock)
      enable_latch = enable;
  end

  always @(posedge gated_clock) begin
    if (inside_window()) begin
      edges++;
      edge_seen = 1'b1;
    end
  end

  always @(posedge clock) begin
    if (inside_window() && enable_latch === 1'b1) begin
      enables++;
      enable_seen = 1'b1;
    end
  end

  always @(negedge clock) begin
    if (edge_seen && !enable_seen)
      lone_edges++;
    if (enable_seen && !edge_seen)
      lone_enables++;
    edge_seen = 1'b0;
    enable_seen = 1'b0;
  end

  final begin
    if (counting)
      $display("CLOCK_GATE %m %0d %0d %0d %0d", edges, enables, lone_edges, lone_enables);
  end

endmodule

// Names each macro instance, so that a macro outside the probed wrappers shows up
module macro_instance_probe #(
  parameter string KIND = ""
) ();

  final begin
    if ($test$plusargs("macro_edges"))
      $display("MACRO_INSTANCE %m %s", KIND);
  end

endmodule

module core_cycle_probe (
  input logic core_clk
);

  bit     counting;
  real    start_ns;
  real    end_ns;
  longint cycles;

  initial begin
    counting = $test$plusargs("macro_edges");
    start_ns = 0.0;
    end_ns = 1.0e12;
    void'($value$plusargs("macro_start_ns=%f", start_ns));
    void'($value$plusargs("macro_end_ns=%f", end_ns));
  end

  always @(posedge core_clk) begin
    if (counting && $realtime >= start_ns && $realtime < end_ns)
      cycles++;
  end

  final begin
    if (counting)
      $display("CORE_CYCLES %m %0d", cycles);
  end

endmodule

// WRAPPER PORTS
bind sram_sp_256x64 macro_clock_probe #(.PIN("clk"), .GATED(GATED)) u_clk_probe (
  .clock       (clk),
  .macro_clock (u_macro.clk),
  .request     (u_macro.ce_in)
);

bind sram_rf_128x64 macro_clock_probe #(.PIN("rclk"), .GATED(GATED)) u_rclk_probe (
  .clock       (clk),
  .macro_clock (u_macro.rclk),
  .request     (u_macro.ren_in)
);

bind sram_rf_128x64 macro_clock_probe #(.PIN("wclk"), .GATED(GATED)) u_wclk_probe (
  .clock       (clk),
  .macro_clock (u_macro.wclk),
  .request     (u_macro.wen_in)
);

bind sram_fifo_32x46 macro_clock_probe #(.PIN("rclk")) u_rclk_probe (
  .clock       (read_clk),
  .macro_clock (u_macro.rclk),
  .request     (u_macro.ren_in)
);

bind sram_fifo_32x46 macro_clock_probe #(.PIN("wclk")) u_wclk_probe (
  .clock       (write_clk),
  .macro_clock (u_macro.wclk),
  .request     (u_macro.wen_in)
);

// EVERY CLOCK GATE
bind clock_gate clock_gate_probe u_gate_probe (
  .clock       (clk),
  .enable      (enable),
  .gated_clock (gated_clk)
);

// MACROS AND CORE CLOCK
bind fakeram_256x64 macro_instance_probe #(.KIND("fakeram_256x64")) u_instance_probe ();
bind fakeregfile_128x64 macro_instance_probe #(.KIND("fakeregfile_128x64")) u_instance_probe ();
bind fakeregfile_32x46 macro_instance_probe #(.KIND("fakeregfile_32x46")) u_instance_probe ();

bind dbe_slice core_cycle_probe u_core_cycle_probe (.core_clk (core_clk));
