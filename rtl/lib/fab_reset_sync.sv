// Reset synchronizer

module fab_reset_sync #(
  parameter int HOLD_CYCLES = 4,
  parameter int LOGIC_COPIES = 1,
  parameter int PORT_COPIES = 1
) (
  input  logic                    clk,
  input  logic                    raw_rst_n,
  output logic [LOGIC_COPIES-1:0] logic_rst_n,
  // Each copy one cycle ahead, from its own stage ahead of it
  output logic [LOGIC_COPIES-1:0] logic_ahead_n,
  output logic [PORT_COPIES-1:0]  port_enable
);

  localparam int COUNT_WIDTH = $clog2(HOLD_CYCLES + 1);

  logic stage1;
  logic stage2;
  logic [COUNT_WIDTH-1:0] count;
  logic count_done;
  logic level;
  logic delayed;

  // Synchronize both edges of the raw reset
  always_ff @(posedge clk) begin
    stage1 <= raw_rst_n;
    stage2 <= stage1;
  end

  // Stretch the reset
  // The other clock domain must see even the shortest reset, so the logic
  // stays in reset for HOLD_CYCLES cycles after the raw reset is released.
  always_ff @(posedge clk) begin
    if (!stage2) begin
      count <= '0;
    end else if (!count_done) begin
      count <= count + 1'b1;
    end
  end

  assign count_done = count == COUNT_WIDTH'(HOLD_CYCLES);
  assign level = stage2 & count_done;

  always_ff @(posedge clk) begin
    delayed <= level;
  end

  // Copy the last two stages for each region
  // Each copy has its own stage ahead of it, so that the placer can set
  // that stage between the synchronizer and the copy and no net of either
  // stage spans the die. Every copy takes two stages from 'level', as it
  // did through the shared stage 'delayed', which now feeds only the port
  // enables, so all copies change at the same edge as before. Keep stops
  // synthesis from merging the equal registers back into one.
  for (genvar c = 0; c < LOGIC_COPIES; c++) begin : g_logic
    logic ahead_q;
    logic logic_q;

    (* keep = "true" *)
    always_ff @(posedge clk) begin
      ahead_q <= level;
    end

    (* keep = "true" *)
    always_ff @(posedge clk) begin
      logic_q <= ahead_q;
    end

    assign logic_rst_n[c] = logic_q;
    assign logic_ahead_n[c] = ahead_q;
  end

  // Drop the ports one cycle ahead of the logic
  for (genvar c = 0; c < PORT_COPIES; c++) begin : g_port
    logic port_q;

    (* keep = "true" *)
    always_ff @(posedge clk) begin
      port_q <= level & delayed;
    end

    assign port_enable[c] = port_q;
  end

endmodule
