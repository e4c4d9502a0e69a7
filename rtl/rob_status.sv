// ---------------------------------------------------------------------------
// rob_status.sv    busy, done and head bits and ready picker
// ---------------------------------------------------------------------------

module rob_status
  import rdma_retire_pkg::*;
#(
  parameter int BANKS     = 8,
  parameter int SLOT_BITS = $clog2(ROB_ROWS * BANKS)
) (
  input  logic                 clk,
  input  logic                 rst_n_q,

  // tag stage of the intake
  input  logic [SLOT_BITS-1:0] tag_query,
  output logic                 tag_busy,
  input  logic                 tag_set_valid,
  input  logic [SLOT_BITS-1:0] tag_set_tag,
  input  logic                 tag_set_done,

  // acceptance stage of the intake
  input  logic                 accept_valid,
  input  logic [SLOT_BITS-1:0] accept_tag,
  input  logic                 accept_head,
  input  logic                 accept_clear,

  // completion intake
  input  logic [SLOT_BITS-1:0] completion_query,
  output logic                 completion_busy,
  output logic                 completion_done,
  input  logic                 done_set_valid,
  input  logic [SLOT_BITS-1:0] done_set_tag,

  // ordering engine
  output logic                 pick_valid,
  output logic [SLOT_BITS-1:0] pick_tag,
  input  logic                 pick_take,
  input  logic [SLOT_BITS-1:0] ready_query_tag,
  output logic                 ready_query,
  input  logic                 clear_valid,
  input  logic                 clear_busy,
  input  logic [SLOT_BITS-1:0] clear_tag,
  input  logic                 head_set_valid,
  input  logic [SLOT_BITS-1:0] head_set_tag
);

  localparam int SLOTS      = ROB_ROWS * BANKS;
  localparam int WIDTH      = 32;
  localparam int INDEX_BITS = $clog2(WIDTH);
  localparam int GROUPS     = SLOTS / WIDTH;
  localparam int GROUP_BITS = SLOT_BITS - INDEX_BITS;
  localparam int AGE_BITS   = 9;

  // Every write port is a group one-hot times an index one-hot, so that each
  // slot needs one AND per port. An idle port selects no group even while
  // its tag is unknown, which a shifted valid bit would not in four states.
  function automatic logic [GROUPS-1:0] group_select(logic valid, logic [GROUP_BITS-1:0] group);
    group_select = valid ? GROUPS'(1) << group : '0;
  endfunction

  function automatic logic [WIDTH-1:0] index_select(logic [INDEX_BITS-1:0] index);
    index_select = WIDTH'(1) << index;
  endfunction

  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] done;
  logic [SLOTS-1:0] head;
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] ready_held;
  logic [SLOTS-1:0] young;
  logic             age_tick_q;

  // ---------------------------------------------------------------------------
  // Age period
  // ---------------------------------------------------------------------------

  // The young bits of all slots are cleared once in 512 cycles. Periods of 64,
  // 128 and 1,024 cycles retired less with random tags.
  logic [AGE_BITS-1:0] age_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      age_count_q <= '0;
      age_tick_q  <= 1'b0;
    end else begin
      age_count_q <= age_count_q + 1'b1;
      age_tick_q  <= age_count_q == {{(AGE_BITS - 1){1'b1}}, 1'b0};
    end
  end

  // ---------------------------------------------------------------------------
  // Write ports
  // ---------------------------------------------------------------------------

  logic [GROUPS-1:0] tag_group;
  logic [GROUPS-1:0] accept_group;
  logic [GROUPS-1:0] done_group;
  logic [GROUPS-1:0] clear_group;
  logic [GROUPS-1:0] head_group;
  logic [GROUPS-1:0] restore_group;
  logic [WIDTH-1:0]  tag_index;
  logic [WIDTH-1:0]  accept_index;
  logic [WIDTH-1:0]  done_index;
  logic [WIDTH-1:0]  clear_index;
  logic [WIDTH-1:0]  head_index;
  logic [WIDTH-1:0]  pick_index;
  logic [WIDTH-1:0]  restore_index;
  logic [GROUPS-1:0] chosen_q;

  assign tag_group    = group_select(tag_set_valid, tag_set_tag[SLOT_BITS-1:INDEX_BITS]);
  assign accept_group = group_select(accept_valid, accept_tag[SLOT_BITS-1:INDEX_BITS]);
  assign done_group   = group_select(done_set_valid, done_set_tag[SLOT_BITS-1:INDEX_BITS]);
  assign clear_group  = group_select(clear_valid, clear_tag[SLOT_BITS-1:INDEX_BITS]);
  assign head_group   = group_select(head_set_valid, head_set_tag[SLOT_BITS-1:INDEX_BITS]);
  assign tag_index    = index_select(tag_set_tag[INDEX_BITS-1:0]);
  assign accept_index = index_select(accept_tag[INDEX_BITS-1:0]);
  assign done_index   = index_select(done_set_tag[INDEX_BITS-1:0]);
  assign clear_index  = index_select(clear_tag[INDEX_BITS-1:0]);
  assign head_index   = index_select(head_set_tag[INDEX_BITS-1:0]);

  // The offered slot loses its head bit whether or not the engine takes it,
  // because the take depends on the walk and arrives late. A slot offered and
  // not taken is restored from a register in the next cycle.
  logic                 restore_q;
  logic [SLOT_BITS-1:0] restore_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      restore_q <= 1'b0;
    end else begin
      restore_q <= pick_valid & ~pick_take;
    end
  end

  always_ff @(posedge clk) begin
    restore_tag_q <= pick_tag;
  end

  assign restore_group = group_select(restore_q, restore_tag_q[SLOT_BITS-1:INDEX_BITS]);
  assign restore_index = index_select(restore_tag_q[INDEX_BITS-1:0]);

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar i = 0; i < WIDTH; i++) begin : g_slot
      localparam int S = g * WIDTH + i;

      logic tag_set;
      logic accepted;
      logic done_set;
      logic cleared;
      logic head_set;
      logic offered;
      logic head_live;
      logic busy_bit_q;
      logic done_bit_q;
      logic head_bit_q;
      logic young_bit_q;

      assign tag_set   = tag_group[g] & tag_index[i];
      assign accepted  = accept_group[g] & accept_index[i];
      assign done_set  = done_group[g] & done_index[i];
      assign cleared   = clear_group[g] & clear_index[i];
      assign head_set  = head_group[g] & head_index[i];
      assign offered   = chosen_q[g] & pick_index[i];
      assign head_live = head_bit_q | (restore_group[g] & restore_index[i]);

      // Only busy is reset. Done and head count only while busy is set, and
      // the tag stage writes both when it sets busy.
      always_ff @(posedge clk) begin
        if (!rst_n_q) begin
          busy_bit_q <= 1'b0;
        end else begin
          busy_bit_q <= tag_set | (busy_bit_q & ~(accepted & accept_clear) & ~(cleared & clear_busy));
        end
      end

      always_ff @(posedge clk) begin
        if (tag_set) begin
          done_bit_q <= tag_set_done;
          head_bit_q <= 1'b0;
        end else begin
          done_bit_q <= done_set | (done_bit_q & ~(accepted & accept_clear) & ~cleared);
          head_bit_q <= (accepted & accept_head) | head_set | (head_live & ~offered);
        end
      end

      // A slot is young from its tag stage to the next age tick. Like done
      // and head it counts only while busy is set.
      always_ff @(posedge clk) begin
        young_bit_q <= tag_set | (young_bit_q & ~age_tick_q);
      end

      assign busy[S]       = busy_bit_q;
      assign done[S]       = done_bit_q;
      assign head[S]       = head_live;
      assign ready[S]      = busy[S] & done[S] & head[S];
      assign ready_held[S] = busy_bit_q & done_bit_q & head_bit_q;
      assign young[S]      = young_bit_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Look-ups
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0] retirable;

  assign retirable = busy & done;

  assign tag_busy        = busy[tag_query];
  assign completion_busy = busy[completion_query];
  assign completion_done = done[completion_query];
  assign ready_query     = retirable[ready_query_tag];

  // ---------------------------------------------------------------------------
  // Picker
  // ---------------------------------------------------------------------------

  // Stage one registers the first group holding a ready slot after the group
  // of the newest accepted tag. Stage two takes the lowest ready slot of that
  // group from the live bits, so a group emptied in between costs a bubble
  // and nothing else.
  //
  // With tags handed out in ring order the search meets the oldest ready head
  // first. A round robin that moved on every cycle lost most of its turns to
  // the walk, and heads of the oldest fence epoch waited hundreds of cycles.
  //
  // Stage one searches only groups holding an old ready slot (one that is not
  // young) while there was one in the cycle before. A young head has few done
  // successors, so taking it early gives a short walk and a context miss.
  // Whether an old slot exists is registered to keep the search shallow, so
  // the last old slot taken costs one empty search. A restored slot counts as
  // old, which keeps the young bits off the restore path.
  logic [GROUPS-1:0]     group_ready;
  logic [GROUPS-1:0]     group_old;
  logic [GROUPS-1:0]     searched;
  logic                  old_ready_q;
  logic [GROUPS-1:0]     above_last;
  logic [GROUPS-1:0]     candidates;
  logic [GROUPS-1:0]     chosen;
  logic [GROUP_BITS-1:0] chosen_index;
  logic [GROUP_BITS-1:0] chosen_index_q;
  logic [GROUP_BITS-1:0] newest_group_q;
  logic [WIDTH-1:0]      group_bits;

  // A restored slot is still busy and done, so stage one counts its group
  // directly, which keeps the restore decode off the slot bits.
  for (genvar g = 0; g < GROUPS; g++) begin : g_summary
    assign group_ready[g] = (|ready_held[g*WIDTH +: WIDTH]) | restore_group[g];
    assign group_old[g]   = (|(ready_held[g*WIDTH +: WIDTH] & ~young[g*WIDTH +: WIDTH])) | restore_group[g];
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      old_ready_q <= 1'b0;
    end else begin
      old_ready_q <= |group_old;
    end
  end

  assign searched = old_ready_q ? group_old : group_ready;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      newest_group_q <= '0;
    end else if (accept_valid) begin
      newest_group_q <= accept_tag[SLOT_BITS-1:INDEX_BITS];
    end
  end

  assign above_last = {GROUPS{1'b1}} << (newest_group_q + 1'b1);
  assign candidates = (|(searched & above_last)) ? searched & above_last : searched;
  assign chosen     = candidates & (~candidates + 1'b1);

  always_comb begin
    chosen_index = chosen_index_q;
    for (int g = 0; g < GROUPS; g++) begin
      if (chosen[g]) begin
        chosen_index = GROUP_BITS'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      chosen_q       <= '0;
      chosen_index_q <= '0;
    end else begin
      chosen_q       <= chosen;
      chosen_index_q <= chosen_index;
    end
  end

  always_comb begin
    group_bits = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_bits = group_bits | (chosen_q[g] ? ready[g*WIDTH +: WIDTH] : '0);
    end
  end

  assign pick_index = group_bits & (~group_bits + 1'b1);
  assign pick_valid = |group_bits;

  always_comb begin
    pick_tag = '0;
    pick_tag[SLOT_BITS-1:INDEX_BITS] = chosen_index_q;
    for (int i = 0; i < WIDTH; i++) begin
      if (pick_index[i]) begin
        pick_tag[INDEX_BITS-1:0] = INDEX_BITS'(i);
      end
    end
  end

endmodule
