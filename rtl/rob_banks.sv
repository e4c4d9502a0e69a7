// ---------------------------------------------------------------------------
// rob_banks.sv    reorder buffer banks with SEC-DED
// ---------------------------------------------------------------------------

module rob_banks
  import rdma_retire_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic                            clk,
  input  logic                            rst_n_q,
  input  logic                            scan_en,

  // initial writes and link updates
  input  logic                            write_valid,
  input  logic [TAG_WIDTH-1:0]            write_tag,
  input  logic [CODE_BITS-1:0]            write_codeword,
  input  logic                            link_valid,
  input  logic [TAG_WIDTH-1:0]            link_tag,
  input  logic [TAG_WIDTH-1:0]            link_value,
  output logic [BANKS-1:0][2:0]           queue_count,

  // word in the intake hold register
  input  logic                            hold_valid,
  input  logic [TAG_WIDTH-1:0]            hold_tag,
  input  logic [CODE_BITS-1:0]            hold_codeword,
  input  logic                            hold_link_valid,
  input  logic [TAG_WIDTH-1:0]            hold_link,

  // retire reads of the walk and the picker, and the one taken
  input  logic                            walk_read,
  input  logic [TAG_WIDTH-1:0]            walk_tag,
  input  logic                            walk_taken,
  input  logic                            pick_read,
  input  logic [TAG_WIDTH-1:0]            pick_tag,
  output logic [BANKS-1:0]                write_back_pending,
  output logic [1:0]                      forward_valid,
  output logic [1:0][CODE_BITS-1:0]       forward_codeword,
  output logic [1:0]                      override_valid,
  output logic [1:0][TAG_WIDTH-1:0]       override_link,
  output logic [CODE_BITS-1:0]            read_codeword,
  output logic [CODE_BITS-1:0]            pick_codeword,

  // link state of a slot
  input  logic [TAG_WIDTH-1:0]            query_tag,
  output logic                            query_queued,
  output logic                            query_in_flight,
  input  logic [TAG_WIDTH-1:0]            wait_tag,
  output logic                            wait_released,

  // rewrite of a corrected word
  input  logic                            scrub_valid,
  input  logic [TAG_WIDTH-1:0]            scrub_tag,
  output logic                            scrub_ready,

  // error injection
  input  logic [3:0]                      inject_memory,
  input  logic [1:0]                      inject_mode,
  input  logic [5:0]                      inject_bit,
  output logic                            inject_done,

  // ECC event of a read-modify-write
  output logic                            event_valid,
  output logic                            event_uncorrectable,
  output logic [3:0]                      event_memory,
  output logic [7:0]                      event_row
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int DEPTH     = 4;

  function automatic logic [BANK_BITS-1:0] bank_of(logic [TAG_WIDTH-1:0] tag);
    bank_of = BANK_BITS'(tag % TAG_WIDTH'(BANKS));
  endfunction

  function automatic logic [7:0] row_of(logic [TAG_WIDTH-1:0] tag);
    row_of = 8'(tag / TAG_WIDTH'(BANKS));
  endfunction

  // ---------------------------------------------------------------------------
  // Shared decode of requests
  // ---------------------------------------------------------------------------

  logic [BANK_BITS-1:0]       write_bank;
  logic [BANK_BITS-1:0]       link_bank;
  logic [1:0][TAG_WIDTH-1:0]  read_tag;
  logic [1:0][BANK_BITS-1:0]  read_bank;
  logic [1:0][7:0]            read_row;
  logic [BANK_BITS-1:0]       query_bank;
  logic [BANK_BITS-1:0]       wait_bank;
  logic [7:0]                 write_row;
  logic [7:0]                 link_row;
  logic [7:0]                 query_row;
  logic [7:0]                 wait_row;
  logic [CODE_BITS-1:0]       inject_flip;

  assign read_tag[READ_PICK] = pick_tag;
  assign read_tag[READ_WALK] = walk_tag;

  assign write_bank  = bank_of(write_tag);
  assign link_bank   = bank_of(link_tag);
  assign query_bank  = bank_of(query_tag);
  assign wait_bank   = bank_of(wait_tag);
  assign write_row   = row_of(write_tag);
  assign link_row    = row_of(link_tag);
  assign query_row   = row_of(query_tag);
  assign wait_row    = row_of(wait_tag);
  assign inject_flip = inject_mask(inject_mode, inject_bit);

  for (genvar p = 0; p < 2; p++) begin : g_read_decode
    assign read_bank[p] = bank_of(read_tag[p]);
    assign read_row[p]  = row_of(read_tag[p]);
  end

  // ---------------------------------------------------------------------------
  // Scrub request
  // ---------------------------------------------------------------------------

  logic                 scrub_held_q;
  logic [TAG_WIDTH-1:0] scrub_tag_q;
  logic [BANKS-1:0]     scrub_go;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      scrub_held_q <= 1'b0;
    end else if (scrub_valid & ~scrub_held_q) begin
      scrub_held_q <= 1'b1;
    end else if (|scrub_go) begin
      scrub_held_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (scrub_valid & ~scrub_held_q) begin
      scrub_tag_q <= scrub_tag;
    end
  end

  assign scrub_ready = ~scrub_held_q;

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0][CODE_BITS-1:0]            sram_read;
  logic [BANKS-1:0][DEPTH-1:0]                entry_valid;
  logic [BANKS-1:0][DEPTH-1:0]                entry_link;
  logic [BANKS-1:0][DEPTH-1:0][7:0]           entry_row;
  logic [BANKS-1:0][DEPTH-1:0][CODE_BITS-1:0] entry_payload;
  logic [BANKS-1:0]                           flight_valid;
  logic [BANKS-1:0]                           flight_keep;
  logic [BANKS-1:0][7:0]                      flight_row;
  logic [BANKS-1:0][TAG_WIDTH-1:0]            flight_link;
  logic [BANKS-1:0]                           wb_valid;
  logic [BANKS-1:0][7:0]                      wb_row;
  logic [BANKS-1:0][CODE_BITS-1:0]            wb_codeword;
  logic [BANKS-1:0]                           inject_here;
  logic [BANKS-1:0]                           rmw_event;
  logic [BANKS-1:0]                           rmw_uncorrectable;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [1:0]           head_q;
    logic [2:0]           count_q;
    logic                 push_write;
    logic                 push_link;
    logic [1:0]           write_index;
    logic [1:0]           link_index;
    logic                 walk_hit;
    logic                 pick_hit;
    logic                 retire_hit;
    logic                 rmw_idle;
    logic                 scrub_request;
    logic                 head_is_link;
    logic                 head_write_request;
    logic                 head_read_request;
    logic                 other_enable;
    logic                 other_write;
    logic [7:0]           other_address;
    logic                 write_back;
    logic                 head_write;
    logic                 head_read;
    logic                 pop;
    logic [2:0]           count_pushed;
    logic                 chip_enable;
    logic                 write_enable;
    logic [7:0]           address;
    logic                 inject_match;
    logic                 injected_q;
    logic [CODE_BITS-1:0] write_word;
    logic                 flight_valid_q;
    logic                 flight_keep_q;
    logic [7:0]           flight_row_q;
    logic [TAG_WIDTH-1:0] flight_link_q;
    logic [DATA_BITS-1:0] decoded;
    logic                 corrected;
    logic                 uncorrectable;
    rob_word_t            merged;
    logic [CODE_BITS-1:0] encoded;
    logic                 wb_valid_q;
    logic [7:0]           wb_row_q;
    logic [CODE_BITS-1:0] wb_codeword_q;
    logic                 wb_clock;

    // queue entries
    assign push_write  = write_valid & (write_bank == BANK_BITS'(b));
    assign push_link   = link_valid & (link_bank == BANK_BITS'(b));
    assign write_index = head_q + count_q[1:0];
    assign link_index  = write_index + 2'(push_write);

    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
      logic                 load;
      logic                 load_write;
      logic                 entry_clock;
      logic                 link_q;
      logic [7:0]           row_q;
      logic [CODE_BITS-1:0] payload_q;
      logic [1:0]           age;

      assign load_write = push_write & (write_index == 2'(k));
      assign load       = load_write | (push_link & (link_index == 2'(k)));

      clock_gate u_gate_entry (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (entry_clock)
      );

      // A write takes the lower index when both land in this bank.
      always_ff @(posedge entry_clock) begin
        if (load_write) begin
          link_q    <= 1'b0;
          row_q     <= write_row;
          payload_q <= write_codeword;
        end else begin
          link_q    <= 1'b1;
          row_q     <= link_row;
          payload_q <= CODE_BITS'(link_value);
        end
      end

      assign age                 = 2'(k) - head_q;
      assign entry_valid[b][k]   = {1'b0, age} < count_q;
      assign entry_link[b][k]    = link_q;
      assign entry_row[b][k]     = row_q;
      assign entry_payload[b][k] = payload_q;
    end

    // access priority: retire read, write-back, scrub, queue head
    assign rmw_idle           = ~flight_valid_q & ~wb_valid_q;
    assign scrub_request      = rmw_idle & scrub_held_q & (bank_of(scrub_tag_q) == BANK_BITS'(b));
    assign head_is_link       = entry_link[b][head_q];
    assign head_write_request = ~wb_valid_q & ~scrub_request & (count_q != '0) & ~head_is_link;
    assign head_read_request  = rmw_idle & ~scrub_request & (count_q != '0) & head_is_link;

    // access without a retire read
    assign other_enable = wb_valid_q | scrub_request | head_write_request | head_read_request;
    assign other_write  = wb_valid_q | head_write_request;

    always_comb begin
      if (wb_valid_q) begin
        other_address = wb_row_q;
      end else if (scrub_request) begin
        other_address = row_of(scrub_tag_q);
      end else begin
        other_address = entry_row[b][head_q];
      end
    end

    // The engine never sends both reads to one bank.
    assign walk_hit     = walk_read & (read_bank[READ_WALK] == BANK_BITS'(b));
    assign pick_hit     = pick_read & (read_bank[READ_PICK] == BANK_BITS'(b));
    assign retire_hit   = walk_hit | pick_hit;
    assign chip_enable  = retire_hit | other_enable;
    assign write_enable = ~retire_hit & other_write;

    always_comb begin
      if (walk_hit) begin
        address = read_row[READ_WALK];
      end else if (pick_hit) begin
        address = read_row[READ_PICK];
      end else begin
        address = other_address;
      end
    end

    assign write_back  = ~retire_hit & wb_valid_q;
    assign scrub_go[b] = ~retire_hit & scrub_request;
    assign head_write  = ~retire_hit & head_write_request;
    assign head_read   = ~retire_hit & head_read_request;
    assign pop         = head_write | head_read;

    assign count_pushed = count_q + 3'(push_write) + 3'(push_link);

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        head_q  <= '0;
        count_q <= '0;
      end else if (pop) begin
        head_q  <= head_q + 2'd1;
        count_q <= count_pushed - 3'd1;
      end else begin
        count_q <= count_pushed;
      end
    end

    assign queue_count[b] = count_q;

    // SRAM port
    // Write data comes from the write candidate even in a retire read
    // cycle, in which the macro ignores it, to keep it off the walk path.
    assign inject_match = inject_memory == MEM_ROB_BASE + 4'(b);
    assign write_word   = (wb_valid_q ? wb_codeword_q : entry_payload[b][head_q])
                        ^ (inject_match ? inject_flip : '0);

    // injected write, reported a cycle later
    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        injected_q <= 1'b0;
      end else begin
        injected_q <= write_enable & inject_match;
      end
    end

    assign inject_here[b] = injected_q;

    sram_256x64 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_word),
      .read_data    (sram_read[b])
    );

    // read-modify-write in flight
    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        flight_valid_q <= 1'b0;
      end else begin
        flight_valid_q <= head_read | scrub_go[b];
      end
    end

    // The flight registers are free whenever either request is raised, so
    // they load on the request and not on the grant.
    always_ff @(posedge clk) begin
      if (head_read_request | scrub_request) begin
        flight_keep_q <= scrub_request;
        flight_row_q  <= other_address;
        flight_link_q <= entry_payload[b][head_q][TAG_WIDTH-1:0];
      end
    end

    // An uncorrectable word keeps its raw data and is written back with
    // poisoned check bits, so that it never passes as clean.
    secded_decode u_decode (
      .codeword      (sram_read[b]),
      .data          (decoded),
      .corrected     (corrected),
      .uncorrectable (uncorrectable),
      .syndrome      ()
    );

    always_comb begin
      merged = uncorrectable ? sram_read[b][DATA_BITS-1:0] : decoded;
      if (~flight_keep_q) begin
        merged.link = flight_link_q;
      end
    end

    secded_encode u_encode (
      .data     (merged),
      .codeword (encoded)
    );

    // A rewrite follows a retire read that has already logged the error.
    assign rmw_event[b]         = flight_valid_q & ~flight_keep_q & (corrected | uncorrectable);
    assign rmw_uncorrectable[b] = uncorrectable;

    // write-back register
    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        wb_valid_q <= 1'b0;
      end else if (flight_valid_q) begin
        wb_valid_q <= 1'b1;
      end else if (write_back) begin
        wb_valid_q <= 1'b0;
      end
    end

    clock_gate u_gate_wb (
      .clk       (clk),
      .enable    (flight_valid_q),
      .scan_en   (scan_en),
      .gated_clk (wb_clock)
    );

    always_ff @(posedge wb_clock) begin
      wb_row_q      <= flight_row_q;
      wb_codeword_q <= uncorrectable ? encoded ^ POISON_MASK : encoded;
    end

    assign flight_valid[b] = flight_valid_q;
    assign flight_keep[b]  = flight_keep_q;
    assign flight_row[b]   = flight_row_q;
    assign flight_link[b]  = flight_link_q;
    assign wb_valid[b]     = wb_valid_q;

    assign write_back_pending[b] = wb_valid_q;
    assign wb_row[b]       = wb_row_q;
    assign wb_codeword[b]  = wb_codeword_q;
  end

  assign inject_done = |inject_here;

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // Read data is used only in the cycle after the read, so the bank is
  // taken every cycle. The pick's word is also given on its own, for the
  // QP of a pick read beside a walk.
  logic [BANK_BITS-1:0] read_bank_q;
  logic [BANK_BITS-1:0] pick_bank_q;

  always_ff @(posedge clk) begin
    read_bank_q <= walk_taken ? read_bank[READ_WALK] : read_bank[READ_PICK];
    pick_bank_q <= read_bank[READ_PICK];
  end

  assign read_codeword = sram_read[read_bank_q];
  assign pick_codeword = sram_read[pick_bank_q];

  // ---------------------------------------------------------------------------
  // Forwarding of pending words
  // ---------------------------------------------------------------------------

  // Each read port has its own compare, so that the walk decision only
  // selects between results. The newest pending word wins. The hold register
  // is newest, then an initial write in the queue, then the write-back
  // register. A link update whose write-back is being formed passes only its
  // link.
  //
  // The held word that an acceptance links in this cycle is forwarded as
  // the held codeword with the new link passed beside it, which keeps the
  // late acceptance off the codeword path. The codeword itself has no link
  // and stays clean for the decoder.
  for (genvar p = 0; p < 2; p++) begin : g_forward
    logic                 hold_match;
    logic                 queue_match;
    logic                 wb_match;
    logic                 flight_match;
    logic [TAG_WIDTH-1:0] flight_value;
    logic [CODE_BITS-1:0] queue_word;
    logic [CODE_BITS-1:0] wb_word;

    always_comb begin
      queue_match  = 1'b0;
      queue_word   = '0;
      wb_match     = 1'b0;
      wb_word      = '0;
      flight_match = 1'b0;
      flight_value = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (read_bank[p] == BANK_BITS'(b)) begin
          for (int k = 0; k < DEPTH; k++) begin
            if (entry_valid[b][k] & ~entry_link[b][k] & (entry_row[b][k] == read_row[p])) begin
              queue_match = 1'b1;
              queue_word  = entry_payload[b][k];
            end
          end
          if (wb_valid[b] & (wb_row[b] == read_row[p])) begin
            wb_match = 1'b1;
            wb_word  = wb_codeword[b];
          end
          if (flight_valid[b] & ~flight_keep[b] & (flight_row[b] == read_row[p])) begin
            flight_match = 1'b1;
            flight_value = flight_link[b];
          end
        end
      end
    end

    assign hold_match       = hold_valid & (hold_tag == read_tag[p]);
    assign forward_valid[p] = hold_match | queue_match | wb_match;

    // link override
    assign override_valid[p] = hold_match ? hold_link_valid : flight_match & ~queue_match & ~wb_match;
    assign override_link[p]  = hold_match ? hold_link : flight_value;

    always_comb begin
      if (hold_match) begin
        forward_codeword[p] = hold_codeword;
      end else if (queue_match) begin
        forward_codeword[p] = queue_word;
      end else begin
        forward_codeword[p] = wb_word;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Link state queries
  // ---------------------------------------------------------------------------

  always_comb begin
    query_queued    = 1'b0;
    query_in_flight = 1'b0;
    wait_released   = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      if (query_bank == BANK_BITS'(b)) begin
        for (int k = 0; k < DEPTH; k++) begin
          if (entry_valid[b][k] & entry_link[b][k] & (entry_row[b][k] == query_row)) begin
            query_queued = 1'b1;
          end
        end
        if (flight_valid[b] & (flight_row[b] == query_row)) begin
          query_in_flight = 1'b1;
        end
      end
      if ((wait_bank == BANK_BITS'(b)) & flight_valid[b] & (flight_row[b] == wait_row)) begin
        wait_released = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // ECC events
  // ---------------------------------------------------------------------------

  // One event leaves a cycle, lowest bank first. Events of several banks in
  // one cycle wait here rather than being lost.
  logic [BANKS-1:0]      event_held_q;
  logic [BANKS-1:0]      event_unc_q;
  logic [BANKS-1:0][7:0] event_row_q;
  logic [BANKS-1:0]      event_grant;

  assign event_grant = event_held_q & (~event_held_q + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      event_held_q <= '0;
    end else begin
      event_held_q <= (event_held_q & ~event_grant) | rmw_event;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rmw_event[b]) begin
        event_unc_q[b] <= rmw_uncorrectable[b];
        event_row_q[b] <= flight_row[b];
      end
    end
  end

  always_comb begin
    event_uncorrectable = 1'b0;
    event_memory        = '0;
    event_row           = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (event_grant[b]) begin
        event_uncorrectable = event_unc_q[b];
        event_memory        = MEM_ROB_BASE + 4'(b);
        event_row           = event_row_q[b];
      end
    end
  end

  assign event_valid = |event_held_q;

endmodule
