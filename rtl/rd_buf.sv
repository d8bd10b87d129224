// ----------------------------------------------------------------------------
// rd_buf.sv
// Read data buffer with release in AXI order per ID
// ----------------------------------------------------------------------------
module rd_buf
  import dcb_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   core_reset,
  input  logic                   fab_phase,
  input  logic                   scan_en,

  // Lines from the crossing
  input  logic                   line_valid,
  output logic                   line_ready,
  input  logic [LINE_ADDR_W-1:0] line_addr,
  input  logic [AXI_ID_W-1:0]    line_id,
  input  logic                   line_last,
  input  logic                   line_error,

  // Read requests to the tracker
  output logic                   read_req_valid,
  input  logic                   read_req_ready,
  output logic [LINE_ADDR_W-1:0] read_req_addr,
  output logic [SLOT_W-1:0]      read_req_slot,

  // H2D data from the link interface
  input  logic                   h2d_line_valid,
  input  logic [CQID_W-1:0]      h2d_line_cqid,
  input  logic [DATA_W-1:0]      h2d_line_payload,
  output logic                   h2d_line_credit,
  output logic                   read_data_error,

  // Released lines to the crossing
  output logic                   data_valid,
  input  logic                   data_ready,
  output logic [DATA_W-1:0]      data_data,
  output logic [AXI_ID_W-1:0]    data_id,
  output logic                   data_last,
  output logic                   data_error
);

  localparam int BANKS           = 4;
  localparam int GROUPS          = SLOT_COUNT / 16;
  localparam int CLASS_W         = 4;
  localparam int CLASSES         = 1 << CLASS_W;
  localparam int ID_HIGH_W       = AXI_ID_W - CLASS_W;
  localparam int LANDING_DEPTH   = 4;
  localparam int LANDING_PTR_W   = 2;
  localparam int LANDING_COUNT_W = $clog2(LANDING_DEPTH + 1);
  localparam int HELD_W          = $clog2(H2D_DATA_CREDITS + 2);

  // ==========================================================================
  // Free slots
  // ==========================================================================
  // The lowest free slot is registered every cycle. A slot is taken only in
  // the write phase, so the value used there always comes from a bitmap that
  // already shows the slot taken one fabric cycle before.
  logic [SLOT_COUNT-1:0] slot_free;
  logic [SLOT_W-1:0]     free_slot;
  logic                  free_slot_valid;
  logic [GROUPS-1:0]     group_has_free;
  logic [3:0]            group_first [GROUPS];
  logic [3:0]            first_group;
  logic                  allocate;
  logic                  launch;
  logic [SLOT_W-1:0]     winner_slot;

  // Index of the lowest set bit, found by quads to keep the depth low
  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    logic [2:0] quad_any;
    logic [1:0] quad;
    logic [2:0] chosen;
    for (int index = 0; index < 3; index++) begin
      quad_any[index] = |bits[4*index +: 4];
    end
    quad   = quad_any[0] ? 2'd0 : quad_any[1] ? 2'd1 : quad_any[2] ? 2'd2 : 2'd3;
    chosen = bits[4*quad +: 3];
    return {quad, chosen[0] ? 2'd0 : chosen[1] ? 2'd1 : chosen[2] ? 2'd2 : 2'd3};
  endfunction

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_has_free[group] = |slot_free[16*group +: 16];
      group_first[group]    = lowest_of_16(slot_free[16*group +: 16]);
    end
  end

  assign first_group = lowest_of_16(group_has_free);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      slot_free       <= '1;
      free_slot_valid <= 1'b0;
    end else begin
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        if (allocate & (free_slot == SLOT_W'(slot))) begin
          slot_free[slot] <= 1'b0;
        end
        if (launch & (winner_slot == SLOT_W'(slot))) begin
          slot_free[slot] <= 1'b1;
        end
      end
      free_slot_valid <= |group_has_free;
    end
  end

  always_ff @(posedge clk_core) begin
    free_slot <= {first_group, group_first[first_group]};
  end

  // ==========================================================================
  // Line acceptance
  // ==========================================================================
  // Lines are ordered in 16 classes by the low four bits of the AXI ID, and
  // each class is released in arrival order. Lines of one ID therefore leave
  // in AR order, and two IDs only wait for each other when they share a class.
  logic [CLASS_W-1:0] line_class;
  logic [CLASS_W-1:0] tail_class;
  logic               tail_known;

  assign line_class     = line_id[CLASS_W-1:0];
  assign tail_known     = (tail_class == line_class) | ~line_valid;
  assign read_req_valid = line_valid & fab_phase & free_slot_valid & tail_known & ~line_error & ~core_reset;
  assign line_ready     = fab_phase & free_slot_valid & tail_known & ((line_valid & line_error) | read_req_ready) & ~core_reset;
  assign allocate       = line_valid & line_ready;
  assign read_req_addr  = line_addr;
  assign read_req_slot  = free_slot;

  // ==========================================================================
  // Slot tables
  // ==========================================================================
  logic [ID_HIGH_W-1:0]  slot_id_high [SLOT_COUNT];
  logic                  slot_last    [SLOT_COUNT];
  logic                  slot_error   [SLOT_COUNT];
  logic [SLOT_W-1:0]     slot_next    [SLOT_COUNT];
  logic [SLOT_COUNT-1:0] slot_filled;
  logic [SLOT_COUNT-1:0] slot_waiting;
  logic                  link;
  logic [SLOT_W-1:0]     link_tail;
  logic                  fill;
  logic [SLOT_W-1:0]     fill_slot;

  for (genvar slot = 0; slot < SLOT_COUNT; slot++) begin : g_slot
    logic                 meta_clk;
    logic                 next_clk;
    logic [ID_HIGH_W-1:0] id_high;
    logic                 last;
    logic                 error;
    logic [SLOT_W-1:0]    next;

    dcb_clock_gate u_meta_gate (
      .clk         (clk_core),
      .enable      (allocate & (free_slot == SLOT_W'(slot))),
      .test_enable (scan_en),
      .reset       (core_reset),
      .gated_clk   (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      id_high <= line_id[AXI_ID_W-1:CLASS_W];
      last    <= line_last;
      error   <= line_error;
    end

    assign slot_id_high[slot] = id_high;
    assign slot_last[slot]    = last;
    assign slot_error[slot]   = error;

    dcb_clock_gate u_next_gate (
      .clk         (clk_core),
      .enable      (link & (link_tail == SLOT_W'(slot))),
      .test_enable (scan_en),
      .reset       (core_reset),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk) begin
      next <= free_slot;
    end

    assign slot_next[slot] = next;
  end

  // Error lines count as filled from allocation
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      slot_filled <= '0;
    end else begin
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        if (allocate & (free_slot == SLOT_W'(slot))) begin
          slot_filled[slot] <= line_error;
        end
        if (fill & (fill_slot == SLOT_W'(slot))) begin
          slot_filled[slot] <= 1'b1;
        end
      end
    end
  end

  assign slot_waiting = ~slot_free & ~slot_filled;

  // ==========================================================================
  // Order classes
  // ==========================================================================
  // Each class keeps its head, the slot after the head and its tail. The
  // second slot and whether it is filled are kept ready, so a class whose
  // head leaves can offer its next line in the following fabric cycle.
  logic [CLASSES-1:0] class_busy;
  logic [CLASSES-1:0] class_deep;
  logic [CLASSES-1:0] head_ready;
  logic [CLASSES-1:0] second_ready;
  logic [SLOT_W-1:0]  class_head   [CLASSES];
  logic [SLOT_W-1:0]  class_second [CLASSES];
  logic [SLOT_W-1:0]  class_tail   [CLASSES];
  logic [CLASSES-1:0] head_match;
  logic [CLASSES-1:0] second_match;
  logic [CLASSES-1:0] winner_onehot;
  logic [CLASS_W-1:0] winner_class;
  logic [SLOT_W-1:0]  winner_second;
  logic [SLOT_W-1:0]  winner_tail;
  logic               winner_deep;
  logic               second_is_tail;
  logic [SLOT_W-1:0]  second_next;
  logic               second_check;
  logic [CLASSES-1:0] check_onehot;
  logic [SLOT_W-1:0]  check_slot;
  logic               check_filled;

  assign link = allocate & class_busy[line_class];

  // The tail of the waiting line's class is read in the read phase before
  // its write phase, which takes the class lookup off the path to the next
  // pointer gates. Tails only change in the write phase.
  always_ff @(posedge clk_core) begin
    link_tail  <= class_tail[line_class];
    tail_class <= line_class;
  end

  always_comb begin
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      head_match[class_index]   = class_busy[class_index] & (class_head[class_index] == fill_slot);
      second_match[class_index] = class_deep[class_index] & (class_second[class_index] == fill_slot);
    end
  end

  // Winner class fields
  always_comb begin
    winner_second = '0;
    winner_tail   = '0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      if (winner_onehot[class_index]) begin
        winner_second = winner_second | class_second[class_index];
        winner_tail   = winner_tail | class_tail[class_index];
      end
    end
  end

  assign winner_deep    = |(winner_onehot & class_deep);
  assign second_is_tail = winner_second == winner_tail;
  assign second_next    = slot_next[winner_second];
  assign check_filled   = slot_filled[check_slot];

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      class_busy   <= '0;
      class_deep   <= '0;
      head_ready   <= '0;
      second_ready <= '0;
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        class_head[class_index]   <= '0;
        class_second[class_index] <= '0;
        class_tail[class_index]   <= '0;
      end
    end else begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        // Allocation, write phase
        if (allocate & (line_class == CLASS_W'(class_index))) begin
          class_tail[class_index] <= free_slot;
          if (~class_busy[class_index]) begin
            class_busy[class_index] <= 1'b1;
            class_head[class_index] <= free_slot;
            head_ready[class_index] <= line_error;
          end else if (~class_deep[class_index]) begin
            class_deep[class_index]   <= 1'b1;
            class_second[class_index] <= free_slot;
            second_ready[class_index] <= line_error;
          end
        end

        // Fill and second check, write phase
        if (fill & head_match[class_index]) begin
          head_ready[class_index] <= 1'b1;
        end
        if (fill & second_match[class_index]) begin
          second_ready[class_index] <= 1'b1;
        end
        if (second_check & check_onehot[class_index] & check_filled) begin
          second_ready[class_index] <= 1'b1;
        end

        // Release, read phase
        if (launch & winner_onehot[class_index]) begin
          if (~class_deep[class_index]) begin
            class_busy[class_index] <= 1'b0;
            head_ready[class_index] <= 1'b0;
          end else begin
            class_head[class_index] <= class_second[class_index];
            head_ready[class_index] <= second_ready[class_index];
            if (second_is_tail) begin
              class_deep[class_index] <= 1'b0;
            end else begin
              class_second[class_index] <= second_next;
              second_ready[class_index] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // Whether the new second slot is filled is read one cycle after release,
  // which keeps two dependent table reads out of one cycle.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      second_check <= 1'b0;
    end else begin
      second_check <= launch & winner_deep & ~second_is_tail;
    end
  end

  always_ff @(posedge clk_core) begin
    if (launch) begin
      check_onehot <= winner_onehot;
      check_slot   <= second_next;
    end
  end

  // ==========================================================================
  // Release arbiter
  // ==========================================================================
  // Round robin over the classes whose head is filled, in the write phase.
  // The winner is read from the banks in the read phase that follows.
  logic [CLASSES-1:0] candidates;
  logic [CLASSES-1:0] masked;
  logic [CLASSES-1:0] pick;
  logic [CLASSES-1:0] pick_above;
  logic [CLASSES-1:0] round_robin_mask;
  logic [SLOT_W-1:0]  pick_slot;
  logic [CLASS_W-1:0] pick_class;
  logic               arbitrate;
  logic               winner_valid;

  function automatic logic [CLASSES-1:0] lowest_onehot(input logic [CLASSES-1:0] bits);
    logic [CLASSES-1:0] below;
    below[0] = 1'b0;
    for (int index = 1; index < CLASSES; index++) begin
      below[index] = below[index-1] | bits[index-1];
    end
    return bits & ~below;
  endfunction

  assign candidates = class_busy & head_ready;
  assign masked     = candidates & round_robin_mask;
  assign pick       = (|masked) ? lowest_onehot(masked) : lowest_onehot(candidates);
  assign arbitrate  = fab_phase & ~winner_valid & (|candidates) & ~core_reset;

  always_comb begin
    pick_slot  = '0;
    pick_class = '0;
    pick_above = '0;
    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      if (pick[class_index]) begin
        pick_slot  = pick_slot | class_head[class_index];
        pick_class = pick_class | CLASS_W'(class_index);
      end
    end
    for (int class_index = 1; class_index < CLASSES; class_index++) begin
      pick_above[class_index] = pick_above[class_index-1] | pick[class_index-1];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      winner_valid     <= 1'b0;
      round_robin_mask <= '0;
    end else begin
      if (arbitrate) begin
        winner_valid     <= 1'b1;
        round_robin_mask <= pick_above;
      end else if (launch) begin
        winner_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (arbitrate) begin
      winner_onehot <= pick;
      winner_class  <= pick_class;
      winner_slot   <= pick_slot;
    end
  end

  // ==========================================================================
  // H2D landing buffer
  // ==========================================================================
  // Lines can arrive on consecutive core cycles and leave one per fabric
  // cycle. The CQID is checked when the line leaves, so a second line for one
  // slot is dropped.
  logic [LANDING_DEPTH-1:0] landing_valid;
  logic [LANDING_PTR_W-1:0] landing_in;
  logic [LANDING_PTR_W-1:0] landing_out;
  logic [SLOT_W-1:0]        landing_slot  [LANDING_DEPTH];
  logic                     landing_named [LANDING_DEPTH];
  logic [DATA_W-1:0]        landing_data  [LANDING_DEPTH];
  logic                     landing_push;
  logic                     landing_pop;
  logic                     cqid_names_slot;

  assign cqid_names_slot = (h2d_line_cqid[CQID_W-1:CQID_READ_BIT] == 4'b0001);
  assign landing_push    = h2d_line_valid & ~core_reset;
  assign landing_pop     = fab_phase & landing_valid[landing_out] & ~core_reset;
  assign fill_slot       = landing_slot[landing_out];
  assign fill            = landing_pop & landing_named[landing_out] & slot_waiting[fill_slot];

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      landing_valid   <= '0;
      landing_in      <= '0;
      landing_out     <= '0;
      read_data_error <= 1'b0;
    end else begin
      // A line may land in the entry that leaves in the same cycle
      if (landing_pop) begin
        landing_valid[landing_out] <= 1'b0;
        landing_out                <= landing_out + 1'b1;
      end
      if (landing_push) begin
        landing_valid[landing_in] <= 1'b1;
        landing_in                <= landing_in + 1'b1;
      end
      read_data_error <= landing_pop & ~fill;
    end
  end

  // Overflow check for simulation
  always_ff @(posedge clk_core) begin
    if (landing_push) begin
      assert (~landing_valid[landing_in] | (landing_pop & (landing_out == landing_in)))
        else $error("H2D data landed on a full landing buffer");
    end
  end

  // ==========================================================================
  // H2D data credits
  // ==========================================================================
  // A credit may go back before its line has left the buffer. The credits
  // of lines that have landed are held here, and every other credit, the one
  // returned now included, may bring a line from the next cycle on, one per
  // core cycle, while the buffer releases one line per fabric cycle. The
  // buffer then peaks at its occupancy after this cycle plus half of those
  // credits, rounded up when the next cycle releases nothing (fab_phase high
  // now). A credit is returned while that peak fits the buffer. In steady
  // traffic one line is in the buffer and all six credits are outside, so
  // the peak is four and each credit leaves in the cycle its line lands. An
  // empty buffer peaks one line higher, which six credits still fit. Held
  // credits go out one per cycle as the buffer drains.
  logic [HELD_W-1:0]          credits_held;
  logic [HELD_W-1:0]          credits_due;
  logic [HELD_W-1:0]          credits_outside;
  logic [LANDING_COUNT_W-1:0] landing_count;
  logic [LANDING_COUNT_W-1:0] landing_after;
  logic [LANDING_COUNT_W:0]   landing_peak;

  assign credits_due     = credits_held + HELD_W'(landing_push);
  assign credits_outside = HELD_W'(H2D_DATA_CREDITS + 1) - credits_due;
  assign landing_after   = landing_count + LANDING_COUNT_W'(landing_push) - LANDING_COUNT_W'(landing_pop);
  assign landing_peak    = (LANDING_COUNT_W + 1)'(landing_after)
                         + (((LANDING_COUNT_W + 1)'(credits_outside) + (LANDING_COUNT_W + 1)'(fab_phase)) >> 1);
  assign h2d_line_credit = (credits_due != '0) & (landing_peak <= (LANDING_COUNT_W + 1)'(LANDING_DEPTH));

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      credits_held  <= '0;
      landing_count <= '0;
    end else begin
      credits_held  <= credits_due - HELD_W'(h2d_line_credit);
      landing_count <= landing_after;
    end
  end

  for (genvar entry = 0; entry < LANDING_DEPTH; entry++) begin : g_landing
    logic              entry_clk;
    logic [SLOT_W-1:0] slot;
    logic              named;
    logic [DATA_W-1:0] data;

    dcb_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (landing_push & (landing_in == LANDING_PTR_W'(entry))),
      .test_enable (scan_en),
      .reset       (core_reset),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot  <= h2d_line_cqid[SLOT_W-1:0];
      named <= cqid_names_slot;
      data  <= h2d_line_payload;
    end

    assign landing_slot[entry]  = slot;
    assign landing_named[entry] = named;
    assign landing_data[entry]  = data;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================
  // Landed lines are written in the write phase (fab_phase high) and
  // released lines are read in the other one.
  logic              output_free;
  logic              bank_enable;
  logic [SLOT_W-1:0] bank_address;
  logic [DATA_W-1:0] bank_rdata;

  assign output_free  = ~data_valid | data_ready;
  assign launch       = ~fab_phase & winner_valid & output_free & ~core_reset;
  assign bank_enable  = fab_phase ? fill : launch;
  assign bank_address = fab_phase ? fill_slot : winner_slot;

  dcb_sram_256x128 u_bank [BANKS-1:0] (
    .clk    (clk_core),
    .enable (bank_enable),
    .write  (fab_phase),
    .addr   (bank_address),
    .wdata  (landing_data[landing_out]),
    .rdata  (bank_rdata)
  );

  // ==========================================================================
  // Output register
  // ==========================================================================
  logic read_pending;
  logic meta_clk;
  logic data_clk;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      read_pending <= 1'b0;
      data_valid   <= 1'b0;
    end else begin
      read_pending <= launch;
      if (read_pending) begin
        data_valid <= 1'b1;
      end else if (data_ready) begin
        data_valid <= 1'b0;
      end
    end
  end

  dcb_clock_gate u_meta_gate (
    .clk         (clk_core),
    .enable      (launch),
    .test_enable (scan_en),
    .reset       (core_reset),
    .gated_clk   (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    data_id    <= {slot_id_high[winner_slot], winner_class};
    data_last  <= slot_last[winner_slot];
    data_error <= slot_error[winner_slot];
  end

  // Error lines leave with zero data
  dcb_clock_gate u_data_gate (
    .clk         (clk_core),
    .enable      (read_pending),
    .test_enable (scan_en),
    .reset       (core_reset),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_data <= bank_rdata & {DATA_W{~data_error}};
  end

endmodule
