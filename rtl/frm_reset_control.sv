// Reset synchroniser and pipeline that close the port readies one cycle before the rest enters reset.
module frm_reset_control (
  input  logic clk,
  input  logic rst_n,                                    // asynchronous at the pin
  input  logic mbist_hold,
  input  logic sweep_done,                               // every tenant memory cleared
  output logic reset_sync,                               // synchronised rst_n, active high, for the MBIST control
  output logic close,                                    // to the ready registers
  output logic reset,                                    // synchronous reset of the functional logic
  output logic open                                      // ports may accept
);

  logic rst_n_sync;

  frm_sync u_rst_sync (
    .clk     (clk),
    .async_in(rst_n),
    .sync_out(rst_n_sync)
  );

  assign reset_sync = !rst_n_sync;
  assign close = !rst_n_sync || mbist_hold;

  // The slices' rst_n passes two link registers, so reset is held two cycles past close. A shorter
  // reset, such as that of a one-cycle MBIST entry, would let the top take slice outputs from before
  // the slices' own reset.
  logic [1:0] close_history;

  always_ff @(posedge clk) begin
    close_history <= {close_history[0], close};
    reset <= close || (|close_history);
    open <= !close && !reset && sweep_done;
  end

endmodule
