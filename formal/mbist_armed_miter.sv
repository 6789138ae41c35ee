// Miter of the MBIST control against a mutant of its armed flag, with equal outputs asserted.
module mbist_armed_miter
  import frm_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             start_request,
  input  logic [PORTS-1:0] slice_done,
  input  logic             tenant_done,
  input  logic             event_done
);

  // CLEAR's code is repeated here because read_slang does not reach enum members through the hierarchy.
  localparam logic [1:0] CLEAR = 2'd1;

  logic original_hold;
  logic original_engine_start;
  logic original_bist_active;
  logic original_done;
  logic mutant_hold;
  logic mutant_engine_start;
  logic mutant_bist_active;
  logic mutant_done;

  frm_mbist_control original (
    .clk          (clk),
    .reset        (reset),
    .start_request(start_request),
    .slice_done   (slice_done),
    .tenant_done  (tenant_done),
    .event_done   (event_done),
    .hold         (original_hold),
    .engine_start (original_engine_start),
    .bist_active  (original_bist_active),
    .done         (original_done)
  );

  frm_mbist_control_mutant mutant (
    .clk          (clk),
    .reset        (reset),
    .start_request(start_request),
    .slice_done   (slice_done),
    .tenant_done  (tenant_done),
    .event_done   (event_done),
    .hold         (mutant_hold),
    .engine_start (mutant_engine_start),
    .bist_active  (mutant_bist_active),
    .done         (mutant_done)
  );

  // RESET AT START
  // The start synchroniser has no reset, so reset is held for the first two cycles to flush it in
  // both copies. A reset at the pin lasts at least eight.
  logic [1:0] startup = '0;
  logic checked;

  always_ff @(posedge clk) begin
    if (!checked) begin
      startup <= startup + 2'd1;
    end
  end

  assign checked = (startup == 2'd2);

  always_comb begin
    if (!checked) begin
      assume (reset);
    end
  end

  // EQUAL OUTPUTS
  always_comb begin
    if (checked) begin
      hold_equal: assert (mutant_hold == original_hold);
      engine_start_equal: assert (mutant_engine_start == original_engine_start);
      bist_active_equal: assert (mutant_bist_active == original_bist_active);
      done_equal: assert (mutant_done == original_done);
    end
  end

  // INVARIANTS
  // Armed steers the state and the count only in IDLE and FINISHED, where the two copies agree on it.
  // Both synchronisers see the same start request.
  always_comb begin
    if (checked) begin
      state_equal: assert (mutant.state == original.state);
      clear_count_equal: assert (mutant.clear_count == original.clear_count);
      start_seen_equal: assert (mutant.start_seen == original.start_seen);

      // The mutant leaves IDLE with armed still set and clears it in the first CLEAR cycle, because
      // its match holds in CLEAR too. Start low in that cycle sets armed in both copies.
      if (mutant.armed != original.armed) begin
        armed_apart_in_first_clear:
          assert (original.state == CLEAR && original.clear_count == '0 && mutant.armed);
      end
    end
  end

endmodule
