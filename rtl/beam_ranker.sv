// Beam ranking and selection

module beam_ranker
  import rxss_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              ranker_clear,

  input  logic [7:0]        rank_valid,
  input  logic [7:0][63:0]  rank_entry,
  input  logic [7:0][2:0]   rank_chain,
  input  logic [7:0][4:0]   rank_sector,
  input  logic [7:0][2:0]   rank_weight,

  input  logic              ranker_select,
  input  logic [7:0]        chain_flags,
  output logic              report_ready,
  output logic [16:0][31:0] report_words,
  output logic              ranker_done
);

  typedef struct packed {
    logic [31:0] energy;
    logic        saturated;
    logic        chain_error;
    logic [4:0]  count;
    logic [7:0]  delay;
    logic [2:0]  chain;
    logic [4:0]  sector;
    logic [2:0]  weight;
  } beam_t;

  function automatic logic [42:0] rank_key(logic [31:0] energy, logic [2:0] chain, logic [4:0] sector, logic [2:0] weight);
    return {energy, ~chain, ~sector, ~weight};
  endfunction

  // hold one arrival per bank port
  logic [7:0] queue_valid;
  beam_t [7:0] queue_beam;
  beam_t [7:0] arriving;
  logic [7:0] queue_pick;

  for (genvar port = 0; port < 8; port++) begin : g_arriving
    assign arriving[port] = {
      rank_entry[port][63:32],
      rank_entry[port][ENTRY_SATURATED],
      rank_entry[port][ENTRY_CHAIN_ERROR],
      rank_entry[port][4:0],
      rank_entry[port][15:8],
      rank_chain[port],
      rank_sector[port],
      rank_weight[port]
    };
  end

  assign queue_pick = queue_valid & (~queue_valid + 8'd1);

  always_ff @(posedge clk) begin
    if (rst | ranker_clear) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= (queue_valid & ~queue_pick) | rank_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      if (rank_valid[port]) begin
        queue_beam[port] <= arriving[port];
      end
    end
  end

  // pick the next arrival
  logic candidate_valid;
  beam_t candidate;
  beam_t picked;

  always_comb begin
    picked = '0;
    for (int port = 0; port < 8; port++) begin
      picked = picked | (queue_pick[port] ? queue_beam[port] : beam_t'('0));
    end
  end

  always_ff @(posedge clk) begin
    if (rst | ranker_clear) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= |queue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|queue_valid) begin
      candidate <= picked;
    end
  end

  // insert into the sorted list
  logic [15:0] list_valid;
  beam_t [15:0] list_beam;
  logic [42:0] candidate_key;
  logic [15:0] above;
  logic [15:0] take_new;

  assign candidate_key = rank_key(candidate.energy, candidate.chain, candidate.sector, candidate.weight);

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      above[position] = list_valid[position]
                      & (rank_key(list_beam[position].energy, list_beam[position].chain,
                                  list_beam[position].sector, list_beam[position].weight) > candidate_key);
    end
  end

  assign take_new = ~above & {above[14:0], 1'b1};

  always_ff @(posedge clk) begin
    if (rst | ranker_clear) begin
      list_valid <= '0;
    end else if (candidate_valid) begin
      list_valid <= {list_valid[14:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_valid) begin
      if (take_new[0]) begin
        list_beam[0] <= candidate;
      end
      for (int position = 1; position < 16; position++) begin
        if (take_new[position]) begin
          list_beam[position] <= candidate;
        end else if (~above[position]) begin
          list_beam[position] <= list_beam[position-1];
        end
      end
    end
  end

  // wait for the queue to drain
  logic select_pending;
  logic walking;
  logic [3:0] walk_index;
  logic drained;

  assign drained = ~|queue_valid & ~candidate_valid & ~|rank_valid;

  always_ff @(posedge clk) begin
    if (rst | ranker_clear) begin
      select_pending <= 1'b0;
      walking <= 1'b0;
      walk_index <= '0;
    end else if (walking) begin
      walk_index <= walk_index + 4'd1;
      if (walk_index == 4'd15) begin
        walking <= 1'b0;
      end
    end else if ((select_pending | ranker_select) & drained) begin
      select_pending <= 1'b0;
      walking <= 1'b1;
      walk_index <= '0;
    end else if (ranker_select) begin
      select_pending <= 1'b1;
    end
  end

  // fetch the list best first
  logic fetch_valid;
  logic fetch_last;
  logic fetch_present;
  beam_t fetched;

  always_ff @(posedge clk) begin
    if (rst | ranker_clear) begin
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
    end else begin
      fetch_valid <= walking;
      fetch_last <= walking & (walk_index == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    if (walking) begin
      fetch_present <= list_valid[walk_index];
      fetched <= list_beam[walk_index];
    end
  end

  // take beams with an unused chain and sector
  logic [7:0] chain_used;
  logic [31:0] sector_used;
  logic [3:0] beam_count;
  logic [7:0] beam_present;
  beam_t [7:0] beam;
  logic take;

  assign take = fetch_valid & fetch_present & ~chain_used[fetched.chain] & ~sector_used[fetched.sector] & ~beam_count[3];

  always_ff @(posedge clk) begin
    if (rst | ranker_clear) begin
      chain_used <= '0;
      sector_used <= '0;
      beam_count <= '0;
      beam_present <= '0;
    end else if (take) begin
      chain_used[fetched.chain] <= 1'b1;
      sector_used[fetched.sector] <= 1'b1;
      beam_count <= beam_count + 4'd1;
      beam_present[beam_count[2:0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beam[beam_count[2:0]] <= fetched;
    end
  end

  // finish the selection
  always_ff @(posedge clk) begin
    if (rst | ranker_clear) begin
      report_ready <= 1'b0;
    end else begin
      report_ready <= fetch_last;
    end
  end

  assign ranker_done = report_ready;

  // format the report
  assign report_words[0] = {REPORT_HEADER, 8'd0, beam_count, 4'd0, chain_flags};

  for (genvar index = 0; index < 8; index++) begin : g_report
    beam_t shown;

    assign shown = beam_present[index] ? beam[index] : beam_t'('0);
    assign report_words[1 + 2 * index] = shown.energy;
    assign report_words[2 + 2 * index] = {
      beam_present[index],
      shown.saturated,
      shown.chain_error,
      shown.count,
      shown.delay,
      3'd0,
      shown.sector,
      1'b0,
      shown.weight,
      1'b0,
      shown.chain
    };
  end

endmodule
