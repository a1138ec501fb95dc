// Group and round log of the dispatcher. A round holds at most one group of
// each partition, so we keep the open round as one entry a partition. The
// held tone is classified one cycle ahead of its commit (same group, joining
// group, new round, or rule break), and the commit then updates the round and
// tells the merge which groups open and close.
module kdet_dispatch_round
  import kdet_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // tone in the tag register
  input  logic [4:0]                  tone_slot,
  input  logic                        tone_eog,
  input  logic                        tone_eos,

  input  logic                        commit,
  input  logic                        flush,

  // plan of that tone, from the log as it stood one cycle earlier
  output logic                        plan_new_group,
  output logic [1:0]                  plan_rank,
  output logic                        plan_order,

  // group events to the merge
  output logic                        log_open,
  output logic [1:0]                  log_open_rank,
  output logic [4:0]                  log_open_slot,
  output logic                        log_open_order,
  output logic                        log_open_eog,
  output logic                        log_open_eos,
  output logic [PARTITIONS-1:0]       log_close,
  output logic [PARTITIONS-1:0][5:0]  log_close_count,
  output logic [PARTITIONS-1:0]       log_close_eog,
  output logic [PARTITIONS-1:0]       log_eos
);

  // A group is closed after this many tones, so that a ring of 54 records
  // never has to hold more than one group while an earlier group of the same
  // round still waits for tones. The next tone of the slot breaks the round.
  localparam logic [5:0] GROUP_TONE_LIMIT = 6'd54;

  // open round, one entry a partition
  logic [PARTITIONS-1:0]       group_open;
  logic [PARTITIONS-1:0]       group_member;
  logic [PARTITIONS-1:0][2:0]  group_local;
  logic [PARTITIONS-1:0][1:0]  group_rank;
  logic [PARTITIONS-1:0]       group_order;
  logic [PARTITIONS-1:0][5:0]  group_tones;
  logic [2:0]                  round_size;

  logic [1:0] part;
  logic       round_open;
  logic       same_group;
  logic       joins;

  assign part       = tone_slot[1:0];
  assign round_open = |group_open;
  assign same_group = group_open[part]
                   && group_local[part] == tone_slot[4:2]
                   && group_tones[part] != GROUP_TONE_LIMIT;
  assign joins      = round_open && !group_member[part];

  // plan
  logic plan_same;
  logic plan_join;
  logic plan_break;

  always_ff @(posedge clk) begin
    if (rst) begin
      plan_same  <= 1'b0;
      plan_join  <= 1'b0;
      plan_break <= 1'b0;
      plan_rank  <= '0;
      plan_order <= 1'b0;
    end else begin
      plan_same  <= same_group;
      plan_join  <= !same_group && joins;
      plan_break <= !same_group && round_open && group_member[part];
      plan_rank  <= same_group ? group_rank[part] : joins ? round_size[1:0] : 2'd0;
      plan_order <= same_group ? group_order[part] : round_open && group_member[part];
    end
  end

  assign plan_new_group = !plan_same;

  // closes caused by this commit or by a flush, one a partition
  logic [PARTITIONS-1:0]      close_part;
  logic [PARTITIONS-1:0][5:0] close_count;
  logic [PARTITIONS-1:0]      close_eog;

  always_comb begin
    close_part  = '0;
    close_count = group_tones;
    close_eog   = '0;
    if (flush) begin
      close_part = group_open;
    end else if (commit) begin
      for (int q = 0; q < PARTITIONS; q++) begin
        if (q == int'(part)) begin
          if (plan_same) begin
            close_part[q]  = tone_eog || tone_eos;
            close_count[q] = group_tones[q] + 6'd1;
            close_eog[q]   = tone_eog;
          end else begin
            close_part[q] = plan_break && group_open[q];
          end
        end else begin
          close_part[q] = (plan_break || tone_eos) && group_open[q];
        end
      end
    end
  end

  // log update
  always_ff @(posedge clk) begin
    if (rst) begin
      group_open   <= '0;
      group_member <= '0;
      group_local  <= '0;
      group_rank   <= '0;
      group_order  <= '0;
      group_tones  <= '0;
      round_size   <= '0;
    end else if (flush) begin
      group_open <= '0;
    end else if (commit) begin
      if (!plan_same && !plan_join) begin
        group_member       <= '0;
        group_member[part] <= 1'b1;
        round_size         <= 3'd1;
      end else if (plan_join) begin
        group_member[part] <= 1'b1;
        round_size         <= round_size + 3'd1;
      end

      if (plan_same) begin
        group_tones[part] <= group_tones[part] + 6'd1;
      end else begin
        group_local[part] <= tone_slot[4:2];
        group_rank[part]  <= plan_rank;
        group_order[part] <= plan_order;
        group_tones[part] <= 6'd1;
      end

      if (tone_eos) begin
        group_open <= '0;
      end else begin
        if (plan_break) begin
          group_open <= '0;
        end
        group_open[part] <= !tone_eog;
      end
    end
  end

  // events, by rank
  always_ff @(posedge clk) begin
    if (rst) begin
      log_open        <= 1'b0;
      log_open_rank   <= '0;
      log_open_slot   <= '0;
      log_open_order  <= 1'b0;
      log_open_eog    <= 1'b0;
      log_open_eos    <= 1'b0;
      log_close       <= '0;
      log_close_count <= '0;
      log_close_eog   <= '0;
      log_eos         <= '0;
    end else begin
      log_open       <= commit && !flush && !plan_same;
      log_open_rank  <= plan_rank;
      log_open_slot  <= tone_slot;
      log_open_order <= plan_order;
      log_open_eog   <= tone_eog;
      log_open_eos   <= tone_eos;

      log_close       <= '0;
      log_close_count <= '0;
      log_close_eog   <= '0;
      for (int q = 0; q < PARTITIONS; q++) begin
        if (close_part[q]) begin
          log_close[group_rank[q]]       <= 1'b1;
          log_close_count[group_rank[q]] <= close_count[q];
          log_close_eog[group_rank[q]]   <= close_eog[q];
        end
      end

      // end of symbol marks the youngest group of the round
      log_eos <= '0;
      if (commit && !flush && plan_same && tone_eos) begin
        log_eos[round_size[1:0] - 2'd1] <= 1'b1;
      end
    end
  end

endmodule
