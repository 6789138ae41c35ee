// Descriptor port register with pacing, kind filtering, drop counting and an injection slot.
module frm_port_intake
  import frm_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              reset,                       // synchronous, from the reset pipeline
  input  logic              close,                       // closes the ready one cycle ahead of reset
  input  logic              open,                        // sweep over

  // pins
  input  logic              desc_valid,
  output logic              desc_ready,
  input  logic [DESC_W-1:0] desc_data,

  // slice
  output logic              slice_valid,
  input  logic              slice_ready,
  output logic [DESC_W-1:0] slice_data,
  output logic              slice_op,

  // injected operation
  input  logic              inject_valid,
  input  logic [DESC_W-1:0] inject_data,
  output logic              inject_taken,

  // configuration packets, port 0 only
  input  logic              config_free,
  output logic              config_accept,

  // error events
  output logic              error_valid,
  output logic [63:0]       error_data,
  input  logic              error_grant,

  output logic [31:0]       drops
);

  logic accept;
  logic [1:0] kind;
  logic take_data;
  logic take_drop;
  logic slice_free;
  logic load_inject;
  logic slice_valid_next;
  logic error_valid_next;
  logic slice_seen;                                      // slice has left reset and its sweep
  logic [31:0] drops_next;
  logic drop_pending;

  // ACCEPT
  assign accept = desc_valid && desc_ready;
  assign kind = desc_data[D_KIND_HI:D_KIND_LO];
  assign take_data = accept && (kind == KIND_DATA);
  assign config_accept = (PORT == 0) && accept && (kind == KIND_CONFIG);
  assign take_drop = accept && !take_data && !config_accept;

  // SLICE REGISTER
  // An injection waits while the ready is high, so the registered ready alone selects the source. The
  // clock gate opens on registered signals only: the ready is high only while the slice register is empty
  // (it closes whenever slice_valid_next is set), so the register follows the pins on every ready cycle and
  // holds what it took once the ready closes. The late transfer decode from the pins then reaches only
  // slice_valid, and no input path ends at the gate.
  logic slice_load;
  logic slice_clk;

  assign slice_free = !slice_valid || slice_ready;
  assign load_inject = inject_valid && slice_free && !desc_ready;
  assign inject_taken = load_inject;
  assign slice_load = take_data || load_inject;
  assign slice_valid_next = (slice_valid && !slice_ready) || slice_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= slice_valid_next;
    end
  end

  frm_clock_gate u_slice_gate (
    .clk        (clk),
    .enable     (desc_ready || load_inject),
    .test_enable(scan_en),
    .gated_clk  (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    if (desc_ready) begin
      slice_data <= desc_data;
      slice_op <= 1'b0;
    end else begin
      slice_data <= inject_data;
      slice_op <= 1'b1;
    end
  end

  // DROPS AND ERROR EVENT
  // The counter steps one cycle after the transfer, so the wide increment stays off the input paths.

  assign drops_next = (drops == '1) ? drops : drops + 32'd1;
  assign error_valid_next = (error_valid && !error_grant) || drop_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_pending <= 1'b0;
      drops <= '0;
      error_valid <= 1'b0;
    end else begin
      drop_pending <= take_drop;
      error_valid <= error_valid_next;
      if (drop_pending) begin
        drops <= drops_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_drop) begin
      error_data[63:E_COUNT_HI+1] <= '0;
      error_data[E_KIND_HI:E_KIND_LO] <= EVT_ERROR;
      error_data[E_PORT_HI:E_PORT_LO] <= 2'(PORT);
      error_data[E_FLOW_HI:E_FLOW_LO] <= desc_data[D_FLOW_HI:D_FLOW_LO];
      error_data[E_CAUSE_HI:E_CAUSE_LO] <= CAUSE_KIND;
    end
    if (drop_pending) begin
      error_data[E_COUNT_HI:E_COUNT_LO] <= drops_next[15:0];
    end
  end

  // READY
  // A transfer always closes the ready for the next edge, which paces the port to one transfer per two cycles.
  always_ff @(posedge clk) begin
    if (reset) begin
      slice_seen <= 1'b0;
    end else if (slice_ready) begin
      slice_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || close) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= open && slice_seen && config_free && !inject_valid && !accept && !drop_pending && !slice_valid_next && !error_valid_next;
    end
  end

endmodule
