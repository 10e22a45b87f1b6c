// Envelope packer
module packer
  import olt_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  grant_t           own_grant,
  // Only the other channel's valid and LLID are needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  grant_t           other_grant,
  /* verilator lint_on UNUSEDSIGNAL */
  input  fill_t            own_fill,
  input  logic [POS_W-1:0] horizon,
  input  logic [QNT_W-1:0] payload_quanta,
  input  logic             flushing,
  output logic             close_old_valid,
  output envelope_t        close_old,
  output logic             close_new_valid,
  output envelope_t        close_new
);

  localparam logic CHANNEL_BIT = CHANNEL[0];

  // Open envelope
  logic                 open_valid;
  logic [LLID_W-1:0]    open_llid;
  logic [POS_W-1:0]     open_start;
  logic [ENV_LEN_W-1:0] open_length;
  logic [ENV_CNT_W-1:0] open_count;

  logic [POS_W-1:0] open_end;
  logic [POS_W-1:0] start_lead;
  logic             near_horizon;
  logic [QNT_W:0]   merged_length;
  logic             fits;
  logic             taken_by_other;
  logic             merge;
  logic             close_open;
  logic             open_new;
  logic             new_taken;

  always_comb begin
    // Time close, judged only on an envelope opened in an earlier cycle
    start_lead   = open_start - horizon;
    near_horizon = $signed(start_lead) < $signed({{(POS_W - QNT_W){1'b0}}, payload_quanta});

    // Merge limits and contiguity
    open_end      = open_start + POS_W'(open_length);
    merged_length = (QNT_W + 1)'(open_length) + (QNT_W + 1)'(own_grant.quanta);
    fits          = merged_length <= (QNT_W + 1)'(ENV_MAX_QUANTA)
                    && open_count != ENV_CNT_W'(ENV_MAX_FRAMES)
                    && own_grant.start == open_end;

    // Close when the other channel takes this LLID
    taken_by_other = other_grant.valid && other_grant.llid == open_llid;

    merge = open_valid && own_grant.valid && own_grant.llid == open_llid && fits
            && !taken_by_other && !near_horizon && !own_fill.valid && !flushing;

    close_open = open_valid && !merge
                 && (own_grant.valid || own_fill.valid || taken_by_other
                     || near_horizon || flushing);

    // Channel 0 gives way when both channels grant one LLID in a cycle
    open_new  = own_grant.valid && !merge;
    new_taken = CHANNEL == 0 && open_new && other_grant.valid
                && other_grant.llid == own_grant.llid;
  end

  // Update the open envelope
  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= 1'b0;
    end else if (merge) begin
      open_length <= ENV_LEN_W'(merged_length);
      open_count  <= open_count + 1'b1;
    end else if (open_new) begin
      open_valid  <= !new_taken;
      open_llid   <= own_grant.llid;
      open_start  <= own_grant.start;
      open_length <= ENV_LEN_W'(own_grant.quanta);
      open_count  <= ENV_CNT_W'(1);
    end else if (close_open) begin
      open_valid <= 1'b0;
    end
  end

  // Register closed envelopes
  always_ff @(posedge clk) begin
    if (rst) begin
      close_old_valid <= 1'b0;
      close_new_valid <= 1'b0;
    end else begin
      close_old_valid <= close_open;
      close_new_valid <= new_taken;
    end
    close_old <= '{llid:    open_llid,
                   channel: CHANNEL_BIT,
                   start:   open_start[START_W-1:0],
                   length:  open_length,
                   count:   open_count};
    close_new <= '{llid:    own_grant.llid,
                   channel: CHANNEL_BIT,
                   start:   own_grant.start[START_W-1:0],
                   length:  ENV_LEN_W'(own_grant.quanta),
                   count:   ENV_CNT_W'(1)};
  end

`ifndef SYNTHESIS
  // Check the grant stream
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(own_grant.valid && own_fill.valid))
        else $error("packer %0d: grant and fill in one cycle", CHANNEL);
      assert (!own_grant.valid || (own_grant.quanta != '0
                                   && own_grant.quanta <= QNT_W'(ENV_MAX_QUANTA)))
        else $error("packer %0d: grant of %0d quanta", CHANNEL, own_grant.quanta);
      assert (!own_fill.valid || own_fill.quanta != '0)
        else $error("packer %0d: empty fill at %0d", CHANNEL, own_fill.start);
    end
  end
`endif

endmodule
