// AHB-Lite master and bus
`timescale 1ns/1ps

module fab_tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam int MOST = 16;

  int errors = 0;
  bit checks_on = 0;

  // Transfer list, filled by the caller
  logic [11:0] list_addr [MOST];
  logic [1:0]  list_trans [MOST];
  bit          list_write [MOST];
  logic [2:0]  list_size [MOST];
  logic [31:0] list_wdata [MOST];
  bit          list_engine [MOST];
  int          list_other_waits [MOST];

  // Outcome of each transfer
  logic [31:0] list_rdata [MOST];
  bit          list_error [MOST];
  int          list_waits [MOST];
  bit          list_cut [MOST];

  // Bus state: which slave owns the data phase. With only_slave set the
  // engine is the bus's only slave, so hready is its own hreadyout.
  bit   only_slave = 1'b0;
  bit   engine_owns_data = 0;
  logic other_ready = 1'b1;
  assign hready = (only_slave || engine_owns_data) ? hreadyout : other_ready;

  // Edge numbers after hresetn changed, the first edge that samples the new
  // level being edge 1; fall_edge keeps counting after the release
  int  fall_edge = 0;
  int  rise_edge = 0;
  real last_edge_ns = -1.0;

  // Engine data phase whose address phase completed while the register
  // block was or may have been held in reset
  bit held_access = 1'b0;
  bit held_surely = 1'b0;
  bit dropped_access = 1'b0;
  bit held_late_reported = 1'b0;
  int held_leave_edge = 0;

  initial begin
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0;
    for (int index = 0; index < MOST; index++) begin
      list_addr[index] = 12'h0;
      list_trans[index] = TRANS_NONSEQ;
      list_write[index] = 1'b0;
      list_size[index] = 3'd2;
      list_wdata[index] = 32'h0;
      list_engine[index] = 1'b1;
      list_other_waits[index] = 0;
      list_rdata[index] = 32'h0;
      list_error[index] = 1'b0;
      list_waits[index] = 0;
      list_cut[index] = 1'b0;
    end
  end

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL %0.3f ns ahb: %s", $realtime, text);
  endfunction

  // Note the time of every hclk edge
  always @(posedge hclk or negedge hclk) begin
    last_edge_ns = $realtime;
  end

  // Track the data phase owner
  always @(posedge hclk) begin
    if (hready) begin
      engine_owns_data <= hsel;
    end
  end

  // Check the slave while its reset lasts
  always @(posedge hclk) begin
    bit in_reset;

    // Number this edge
    if (!hresetn) begin
      if (rise_edge > 0) begin
        fall_edge = 0;
      end
      fall_edge = fall_edge < 1000000 ? fall_edge + 1 : fall_edge;
      rise_edge = 0;
    end else begin
      fall_edge = fall_edge < 1000000 ? fall_edge + 1 : fall_edge;
      rise_edge = rise_edge < 1000000 ? rise_edge + 1 : rise_edge;
    end

    // The block is in reset from edge 5 after the fall at the latest, and
    // leaves it at edge 12 or 13 after the release, or one edge later.
    in_reset = fall_edge >= 5 && rise_edge <= 7;

    if (checks_on) begin
      if (engine_owns_data && dropped_access) begin
        // Dropped access: no wait state and no ERROR
        if (!hreadyout || hresp) begin
          fail($sformatf("engine address phase that completed with hresetn low was not dropped: hreadyout %0b hresp %0b in its data phase",
                         hreadyout, hresp));
        end
        dropped_access = 1'b0;
      end else if (engine_owns_data && held_access) begin
        // Held access: hreadyout low and OKAY until the block leaves reset
        if (hreadyout || hresp) begin
          if (held_surely && in_reset) begin
            fail($sformatf("held access ended (hreadyout %0b hresp %0b) while the register block is in reset", hreadyout,
                           hresp));
          end
          held_leave_edge = rise_edge;
          $display("%0.3f ns ahb: held access left reset at hclk edge %0d after hresetn rose", $realtime, rise_edge);
          held_access = 1'b0;
          held_surely = 1'b0;
        end else if (rise_edge >= 14 && !held_late_reported) begin
          fail($sformatf("held access still waiting at hclk edge %0d after hresetn rose; the block must leave reset by edge 14", rise_edge));
          held_late_reported = 1'b1;
        end
      end else if (!engine_owns_data && fall_edge >= 5 && rise_edge <= 8) begin
        // No access of the engine in its data phase: idle response
        if (!hreadyout || hresp) begin
          fail($sformatf("hreadyout %0b hresp %0b while the register block is in reset", hreadyout, hresp));
        end
      end
    end

    // Note an address phase that the reset drops or may hold. One that
    // completes while hresetn is low, from edge 5 after the fall, is
    // dropped; one that completes after hresetn rises may be held.
    if (hready && hsel && htrans[1]) begin
      dropped_access = rise_edge == 0 && fall_edge >= 5;
      held_access = !dropped_access && rise_edge <= 13;
      held_surely = !dropped_access && in_reset;
      held_late_reported = 1'b0;
    end else if (hready) begin
      dropped_access = 1'b0;
      held_access = 1'b0;
      held_surely = 1'b0;
    end
  end

  // Check that responses move only with hclk; the master drives after the
  // falling edge, so a path from its outputs may move them there
  always @(hreadyout or hresp) begin
    if (checks_on && $realtime != last_edge_ns) begin
      fail($sformatf("hreadyout or hresp changed between hclk edges (hreadyout %0b hresp %0b)", hreadyout, hresp));
    end
  end

  // Drive one address phase
  task automatic drive_address(input int index);
    hsel = list_engine[index];
    haddr = list_addr[index];
    htrans = list_trans[index];
    hwrite = list_write[index];
    hsize = list_size[index];
  endtask

  task automatic drive_idle();
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
  endtask

  // Run list entries 0 to count-1 back to back, pipelined. The master
  // samples at the rising edge and drives after the falling edge, since the
  // simulator runs a nonblocking assignment of a task as a blocking one.
  // An ERROR response whose first cycle ends at the first edge that samples
  // hresetn low is cut by the reset, and must end at the next edge with OKAY.
  task automatic run(input int count);
    int address_index;
    int data_index;
    int other_left;
    bit error_first;
    bit error_cut;
    bit hresetn_before;
    bit hresetn_now;
    address_index = 0;
    data_index = -1;
    other_left = 0;
    error_first = 1'b0;
    error_cut = 1'b0;
    hresetn_now = hresetn;
    if (hclk) begin
      @(negedge hclk);
    end
    drive_address(0);
    forever begin
      hresetn_before = hresetn_now;
      @(posedge hclk);
      hresetn_now = hresetn;
      if (hready) begin
        // Complete the data phase
        if (data_index >= 0) begin
          list_rdata[data_index] = hrdata;
          if (list_engine[data_index]) begin
            if (hresp && !error_first) begin
              fail($sformatf("transfer to 0x%03h: ERROR response without its first cycle", list_addr[data_index]));
            end
            if (hresp && error_cut) begin
              fail($sformatf("transfer to 0x%03h: ERROR response whose first cycle ended at hclk edge 1 after hresetn fell ended at edge 2 with ERROR; it must end there with OKAY",
                             list_addr[data_index]));
            end
            if (!hresp && error_first && !error_cut) begin
              fail($sformatf("transfer to 0x%03h: first ERROR cycle followed by OKAY", list_addr[data_index]));
            end
            list_error[data_index] = hresp;
            list_cut[data_index] = error_cut;
          end else begin
            list_error[data_index] = 1'b0;
          end
        end

        // Take the next address phase
        data_index = -1;
        error_first = 1'b0;
        error_cut = 1'b0;
        if (address_index < count) begin
          data_index = address_index;
          address_index++;
          list_waits[data_index] = 0;
        end
        if (data_index < 0) begin
          break;
        end
        @(negedge hclk);
        hwdata = list_wdata[data_index];
        if (!list_engine[data_index] && list_trans[data_index] != TRANS_IDLE) begin
          other_left = list_other_waits[data_index];
          other_ready = other_left == 0;
        end
        if (address_index < count) begin
          drive_address(address_index);
        end else begin
          drive_idle();
        end
      end else if (data_index >= 0) begin
        // Count a wait cycle
        if (list_engine[data_index]) begin
          if (hresp) begin
            if (error_first) begin
              fail($sformatf("transfer to 0x%03h: ERROR first cycle repeated", list_addr[data_index]));
            end
            error_first = 1'b1;
            error_cut = !hresetn_now && hresetn_before;
          end else begin
            if (error_first && error_cut) begin
              fail($sformatf("transfer to 0x%03h: ERROR response whose first cycle ended at hclk edge 1 after hresetn fell still waits at edge 2; it must end there with hreadyout high and hresp OKAY",
                             list_addr[data_index]));
            end else if (error_first) begin
              fail($sformatf("transfer to 0x%03h: ERROR first cycle not followed by the second", list_addr[data_index]));
            end
            list_waits[data_index]++;
          end
        end else begin
          other_left--;
          if (other_left <= 0) begin
            @(negedge hclk);
            other_ready = 1'b1;
          end
        end
      end
    end
  endtask

  // Fill one list entry
  function automatic void set(input int index, input bit engine, input bit write_access, input logic [11:0] addr,
                              input logic [31:0] data, input logic [2:0] size, input logic [1:0] trans, input int other_waits);
    list_engine[index] = engine;
    list_write[index] = write_access;
    list_addr[index] = addr;
    list_wdata[index] = data;
    list_size[index] = size;
    list_trans[index] = trans;
    list_other_waits[index] = other_waits;
  endfunction

  // Run the list from one process, so that callers stay small
  int asked = 0;
  int served = 0;
  int asked_count = 0;

  initial begin : server
    forever begin
      wait (asked != served);
      run(asked_count);
      served = asked;
    end
  end

  task automatic call(input int count);
    asked_count = count;
    asked++;
    wait (served == asked);
  endtask

endmodule
