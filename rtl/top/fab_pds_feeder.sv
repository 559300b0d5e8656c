// P/dS feeder and memory control

module fab_pds_feeder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Slot
  input  logic             fetch_valid,
  input  logic [2:0]       fetch_phase,
  input  logic [9:0]       fetch_index,

  // Result write, one cycle ahead of the memory cycle
  input  logic             write_valid,
  input  logic [2:0]       write_phase,
  input  logic [7:0]       write_address,

  // P memory
  output logic             p_ce,
  output logic             p_we,
  output logic [7:0]       p_addr,
  input  logic [127:0]     p_rdata,

  // dS memory
  output logic             ds_ce,
  output logic             ds_we,
  output logic [7:0]       ds_addr,
  input  logic [127:0]     ds_rdata,

  // Tile scalars
  output logic [7:0][15:0] tile_sc_data
);

  // The assertions judge this unit only once a reset has reached it: from a random or all-ones start,
  // its state means nothing until then. The flag feeds nothing but the assertions.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (!rst_n) checks_on <= 1'b1;

  import fab_pkg::*;

  logic       read_next;
  logic       from_ds_next;
  logic [7:0] address_next;
  logic [1:0] key_next;

  assign key_next = fetch_index[9:8] + 2'd1;

  // Pick the scalar of each slot
  always_comb begin
    read_next = 1'b0;
    from_ds_next = 1'b1;
    address_next = {fetch_index[7:2], key_next};
    case (fetch_phase)
      PHASE_DP: begin
        // P[q][k] for the last group of each output. Row 0 comes from
        // the copy in the dS memory, because the P memory still takes
        // the last S results in those cycles.
        read_next = (fetch_index[3:2] == 2'd3);
        from_ds_next = (fetch_index[9:4] == 6'd0);
        address_next = {fetch_index[9:4], fetch_index[1:0]};
      end
      PHASE_DV: begin
        // P columns 1 to 3, then dS column 0
        read_next = (fetch_index[1:0] == 2'd0);
        from_ds_next = (fetch_index[9:8] == 2'd3);
      end
      PHASE_DK: begin
        // dS columns 1 to 3, then dS row 0 for the dQ phase
        read_next = (fetch_index[1:0] == 2'd0) & (fetch_index[9:8] != 2'd3);
        if (fetch_index[9:2] == 8'd193) begin
          read_next = 1'b1;
          address_next = {6'd0, fetch_index[1:0]};
        end
      end
      PHASE_DQ: begin
        // Next dS row, one value per cycle
        read_next = (fetch_index[9:2] != 8'd255);
        address_next = {fetch_index[7:2] + 6'd1, fetch_index[1:0]};
      end
      default: begin
      end
    endcase
  end

  // Requests
  logic p_read;
  logic ds_read;
  logic p_write;
  logic ds_write;

  assign p_read = fetch_valid & read_next & ~from_ds_next;
  assign ds_read = fetch_valid & read_next & from_ds_next;
  assign p_write = write_valid & (write_phase == PHASE_S);

  // Copy P of row 0 into the dS memory for the start of dP
  assign ds_write = write_valid & ((write_phase == PHASE_DP) | ((write_phase == PHASE_S) & (write_address[7:2] == 6'd0)));

  // Memory control
  logic       scalar_load;
  logic [7:0] scalar_from_ds;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_ce <= 1'b0;
      p_we <= 1'b0;
      p_addr <= 8'd0;
      ds_ce <= 1'b0;
      ds_we <= 1'b0;
      ds_addr <= 8'd0;
      scalar_load <= 1'b0;
    end else begin
      p_ce <= p_read | p_write;
      p_we <= p_write;
      p_addr <= p_write ? write_address : address_next;
      ds_ce <= ds_read | ds_write;
      ds_we <= ds_write;
      ds_addr <= ds_write ? write_address : address_next;
      scalar_load <= (p_ce & ~p_we) | (ds_ce & ~ds_we);
    end
  end

  // Select copies, one per tile, each a module of its own so that synthesis keeps them apart
  logic [7:0] select_copy;

  for (genvar t = 0; t < 8; t++) begin : g_select_copy
    fab_copy_reg u_copy (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (ds_ce & ~ds_we),
      .q    (select_copy[t])
    );
  end

  assign scalar_from_ds = select_copy;

  // Scalar registers
  for (genvar t = 0; t < 8; t++) begin : g_scalar
    logic        scalar_clk;
    logic [15:0] scalar;

    fab_clock_gate u_scalar_gate (
      .clk        (clk),
      .enable     (scalar_load | ~rst_n),
      .test_enable(test_mode),
      .gated_clk  (scalar_clk)
    );

    always_ff @(posedge scalar_clk) begin
      scalar <= scalar_from_ds[t] ? ds_rdata[16 * t +: 16] : p_rdata[16 * t +: 16];
    end

    assign tile_sc_data[t] = scalar;
  end

  // One access per memory and cycle
  a_p_single: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(p_read && p_write));
  a_ds_single: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(ds_read && ds_write));

endmodule
