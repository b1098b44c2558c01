// Commit sequencer: epoch swap, drain picker, drain pipeline and entry counters.
// For every bank a candidate register holds the lowest unpicked entry of the draining
// epoch in that bank, refilled a clock ahead from the pending bits. In the pick cycle
// only those eight candidates are masked with the banks of the two reads in S1, and
// the lowest free bank wins. Copy 2 is read at the next edge and the bank is written
// one edge later, when no read can sample that bank.
module dmm_commit #(
  parameter int ENTRIES    = 128,
  parameter int INDEX_BITS = $clog2(ENTRIES),
  parameter int COUNT_BITS = $clog2(ENTRIES + 1)
) (
  input  logic                          clk,
  input  logic                          reset,

  input  logic                          boundary_s0,
  input  logic                          allocate,
  input  logic                          read0_valid_s0,
  input  logic [2:0]                    read0_bank,
  input  logic                          read1_valid_s0,
  input  logic [2:0]                    read1_bank,
  input  logic [1:0][ENTRIES-1:0]       pending,
  input  logic [1:0][ENTRIES-1:0][10:0] tag,
  input  logic [1:0][63:0]              copy2_data,

  output logic                          fill_epoch,
  output logic                          swap,
  output logic [INDEX_BITS-1:0]         fill_index,
  output logic                          full,
  output logic [1:0]                    drained,
  output logic [INDEX_BITS-1:0]         drained_index,
  output logic [1:0]                    drain_enable,
  output logic [INDEX_BITS-1:0]         drain_address,
  output logic [7:0]                    drain_write,
  output logic [7:0]                    drain_row,
  output logic [63:0]                   drain_data,
  output logic                          overrun,
  output logic                          drain_busy
);

  localparam int SPAN   = 1 << INDEX_BITS;
  localparam int GROUP  = 8;
  localparam int GROUPS = (ENTRIES + GROUP - 1) / GROUP;

  logic                   drain_epoch;
  logic [COUNT_BITS-1:0]  fill_count;
  logic [COUNT_BITS-1:0]  drain_count;
  logic [COUNT_BITS-1:0]  fill_count_next;
  logic [COUNT_BITS-1:0]  drain_count_less;

  logic [7:0]                 candidate_valid;
  logic [7:0][INDEX_BITS-1:0] candidate_index;
  logic [7:0][7:0]            candidate_row;
  logic [7:0]                 refill_valid;
  logic [7:0][INDEX_BITS-1:0] refill_index;
  logic [7:0][7:0]            refill_row;

  logic [7:0]            pick_bank;
  logic [7:0]            pick_row;
  logic [INDEX_BITS-1:0] pick_index;
  logic                  pick_epoch;
  logic                  pick_live;

  logic [7:0] read_busy;
  logic [7:0] free;
  logic [7:0] winner;
  logic       pick_any;
  logic [7:0] pick_row_next;

  logic [ENTRIES-1:0]       drain_pending;
  logic [ENTRIES-1:0][10:0] drain_tag;
  logic [ENTRIES-1:0][2:0]  drain_bank;
  logic [ENTRIES-1:0][7:0]  drain_tag_row;
  logic [ENTRIES-1:0]       previous;
  logic [GROUPS-1:0]        view_epoch;

  // epoch swap and entry counters
  always_ff @(posedge clk) begin
    swap <= boundary_s0 & ~reset;
  end

  assign drain_epoch      = ~fill_epoch;
  assign fill_count_next  = fill_count + COUNT_BITS'(allocate);
  assign drain_count_less = drain_count - COUNT_BITS'(pick_any);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_epoch  <= 1'b0;
      fill_count  <= '0;
      drain_count <= '0;
    end else if (swap) begin
      fill_epoch  <= ~fill_epoch;
      fill_count  <= '0;
      drain_count <= fill_count_next;
    end else begin
      fill_count  <= fill_count_next;
      drain_count <= drain_count_less;
    end
  end

  assign fill_index = fill_count[INDEX_BITS-1:0];
  assign full       = (fill_count == COUNT_BITS'(ENTRIES));
  assign overrun    = swap & (drain_count_less != '0);

  always_ff @(posedge clk) begin
    drain_busy <= ~reset & (pick_any | (swap ? (fill_count_next != '0) : (drain_count_less != '0)));
  end

  // draining epoch view
  // Every group of eight entries selects its draining view with a register of its own, a copy
  // of drain_epoch (= ~fill_epoch) that toggles at the same edges, so the select is local to
  // the entries instead of one net across the whole strip. Each copy feeds back only its own
  // output, so synthesis keeps the copies apart.
  for (genvar g = 0; g < GROUPS; g++) begin : view
    always_ff @(posedge clk) begin
      if (reset)
        view_epoch[g] <= 1'b1;
      else if (swap)
        view_epoch[g] <= ~view_epoch[g];
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : entry
    assign drain_pending[i] = view_epoch[i / GROUP] ? pending[1][i] : pending[0][i];
    assign drain_tag[i]     = view_epoch[i / GROUP] ? tag[1][i] : tag[0][i];
    assign drain_bank[i]    = drain_tag[i][2:0];
    assign drain_tag_row[i] = drain_tag[i][10:3];
    assign previous[i]      = pick_live & (pick_index == INDEX_BITS'(i));
  end

  // A pick clears its pending bit one clock after the pick register loads, so the
  // refill leaves that entry out itself. A pick of the epoch before the swap must
  // neither be left out nor clear anything. pick_live is registered with the pick: it
  // equals (|pick_bank) & (pick_epoch == drain_epoch), since the pick register loads
  // every clock and the epoch changes exactly at the edges where swap is high outside
  // reset.
  always_ff @(posedge clk) begin
    pick_live <= ~reset & pick_any & ~swap;
  end

  assign drained[0]    = pick_live & ~pick_epoch;
  assign drained[1]    = pick_live & pick_epoch;
  assign drained_index = pick_index;

  // candidate refill
  for (genvar b = 0; b < 8; b++) begin : bank
    logic [ENTRIES-1:0] eligible;

    for (genvar i = 0; i < ENTRIES; i++) begin : entry
      assign eligible[i] = drain_pending[i]
                         & (drain_bank[i] == 3'(b))
                         & ~(candidate_valid[b] & (candidate_index[b] == INDEX_BITS'(i)))
                         & ~previous[i];
    end

    // Lowest eligible entry by a tree of 2:1 selects. Each level halves the nodes,
    // keeps the lower half's row when it has an eligible entry, and adds one bit to
    // the index.
    for (genvar level = 0; level <= INDEX_BITS; level++) begin : tree
      localparam int NODES = SPAN >> level;

      logic [NODES-1:0]                 node_valid;
      logic [NODES-1:0][INDEX_BITS-1:0] node_index;
      logic [NODES-1:0][7:0]            node_row;

      for (genvar j = 0; j < NODES; j++) begin : node
        if (level == 0) begin : leaf
          if (j < ENTRIES) begin : used
            assign node_valid[j] = eligible[j];
            assign node_row[j]   = drain_tag_row[j];
          end else begin : unused
            assign node_valid[j] = 1'b0;
            assign node_row[j]   = 8'd0;
          end
          assign node_index[j] = '0;
        end else begin : pair
          logic low_valid;

          assign low_valid     = tree[level - 1].node_valid[2 * j];
          assign node_valid[j] = low_valid | tree[level - 1].node_valid[2 * j + 1];
          assign node_index[j] = low_valid ? tree[level - 1].node_index[2 * j]
                               : (tree[level - 1].node_index[2 * j + 1] | INDEX_BITS'(1 << (level - 1)));
          assign node_row[j]   = low_valid ? tree[level - 1].node_row[2 * j]
                               : tree[level - 1].node_row[2 * j + 1];
        end
      end
    end

    assign refill_valid[b] = tree[INDEX_BITS].node_valid[0];
    assign refill_index[b] = tree[INDEX_BITS].node_index[0];
    assign refill_row[b]   = tree[INDEX_BITS].node_row[0];

    always_ff @(posedge clk) begin
      if (reset | swap)
        candidate_valid[b] <= 1'b0;
      else if (winner[b] | ~candidate_valid[b])
        candidate_valid[b] <= refill_valid[b];
    end

    always_ff @(posedge clk) begin
      if (winner[b] | ~candidate_valid[b]) begin
        candidate_index[b] <= refill_index[b];
        candidate_row[b]   <= refill_row[b];
      end
    end
  end

  // pick: mask the candidates with the banks of the reads in S1, lowest free bank wins
  assign read_busy = ({8{read0_valid_s0}} & (8'd1 << read0_bank))
                   | ({8{read1_valid_s0}} & (8'd1 << read1_bank));
  assign free      = candidate_valid & ~read_busy;
  assign winner    = free & ~((free | (free << 1) | (free << 2) | (free << 3)
                             | (free << 4) | (free << 5) | (free << 6)) << 1);
  assign pick_any  = |free;

  for (genvar k = 0; k < INDEX_BITS; k++) begin : address_bit
    logic [7:0] column;
    for (genvar b = 0; b < 8; b++) begin : bank
      assign column[b] = candidate_index[b][k];
    end
    assign drain_address[k] = |(winner & column);
  end

  for (genvar r = 0; r < 8; r++) begin : row_bit
    logic [7:0] column;
    for (genvar b = 0; b < 8; b++) begin : bank
      assign column[b] = candidate_row[b][r];
    end
    assign pick_row_next[r] = |(winner & column);
  end

  assign drain_enable[0] = pick_any & ~drain_epoch;
  assign drain_enable[1] = pick_any & drain_epoch;

  // pick register, bank write at the next edge
  always_ff @(posedge clk) begin
    pick_bank <= reset ? 8'd0 : winner;
  end

  always_ff @(posedge clk) begin
    pick_row   <= pick_row_next;
    pick_index <= drain_address;
    pick_epoch <= drain_epoch;
  end

  assign drain_write = pick_bank;
  assign drain_row   = pick_row;
  assign drain_data  = copy2_data[pick_epoch];

endmodule
