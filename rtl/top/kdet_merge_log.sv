// Group log of the merge. Each rank has a queue of its groups in the order
// they opened, and a second queue keeps the ranks of all groups in that order,
// which is the output order. A ring takes records for the oldest group of its
// rank that has not received all of its tones, and the output reads the group
// at the head of the order queue.
module kdet_merge_log
  import kdet_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // group events from the dispatcher
  input  logic                        log_open,
  input  logic [1:0]                  log_open_rank,
  input  logic [4:0]                  log_open_slot,
  input  logic                        log_open_order,
  input  logic                        log_open_eog,
  input  logic                        log_open_eos,
  input  logic [PARTITIONS-1:0]       log_close,
  input  logic [PARTITIONS-1:0][5:0]  log_close_count,
  input  logic [PARTITIONS-1:0]       log_close_eog,
  input  logic [PARTITIONS-1:0]       log_eos,
  output logic [PARTITIONS-1:0]       log_space,

  // ring writes
  input  logic [PARTITIONS-1:0]       record_written,
  output logic [PARTITIONS-1:0]       accept_valid,
  output logic [PARTITIONS-1:0][1:0]  accept_part,

  // output, one cycle behind the log
  input  logic                        head_done,
  output logic                        head_valid,
  output logic [1:0]                  head_rank,
  output logic [4:0]                  head_slot,
  output logic                        head_order,
  output logic                        head_closed,
  output logic                        head_eog,
  output logic                        head_eos,
  output logic [5:0]                  head_count
);

  localparam int RANKS = 4;
  localparam int INDEX = $clog2(DEPTH);

  typedef struct packed {
    logic [4:0] slot;
    logic       order;
    logic       closed;
    logic       eog;
    logic       eos;
    logic [5:0] count;
  } group_t;

  group_t [RANKS-1:0][DEPTH-1:0] groups;

  // queue pointers carry a wrap bit
  logic [RANKS-1:0][INDEX:0] tail;
  logic [RANKS-1:0][INDEX:0] accept;
  logic [RANKS-1:0][INDEX:0] head;
  logic [RANKS-1:0][5:0] received;

  localparam int ORDER = RANKS * DEPTH;
  localparam int ORDER_INDEX = $clog2(ORDER);

  logic [ORDER-1:0][1:0]     order_ranks;
  logic [ORDER_INDEX-1:0]    order_head;
  logic [ORDER_INDEX-1:0]    order_tail;
  logic [ORDER_INDEX:0]      order_used;

  logic [1:0] current_rank;

  assign current_rank = order_ranks[order_head];

  for (genvar r = 0; r < RANKS; r++) begin : g_rank
    logic [INDEX-1:0] youngest;
    logic       accept_open;
    logic       accept_closed;
    logic [5:0] accept_count;
    logic       accept_done;
    logic       opens;
    logic       done;
    logic [INDEX:0] tail_next;
    logic [INDEX:0] head_next;

    assign youngest     = tail[r][INDEX-1:0] - INDEX'(1);
    assign accept_open  = accept[r] != tail[r];
    assign accept_closed = groups[r][accept[r][INDEX-1:0]].closed;
    assign accept_count  = groups[r][accept[r][INDEX-1:0]].count;
    assign accept_done   = accept_open && accept_closed && received[r] == accept_count;
    assign opens        = log_open && log_open_rank == 2'(r);
    assign done         = head_done && current_rank == 2'(r);
    assign tail_next    = opens ? tail[r] + (INDEX+1)'(1) : tail[r];
    assign head_next    = done ? head[r] + (INDEX+1)'(1) : head[r];

    assign accept_valid[r] = accept_open && !accept_done;
    assign accept_part[r]  = groups[r][accept[r][INDEX-1:0]].slot[1:0];

    // entries
    always_ff @(posedge clk) begin
      if (rst) begin
        groups[r] <= '0;
      end else begin
        if (log_close[r]) begin
          groups[r][youngest].closed <= 1'b1;
          groups[r][youngest].count  <= log_close_count[r];
          groups[r][youngest].eog    <= log_close_eog[r];
        end
        if (log_eos[r]) begin
          groups[r][youngest].eos <= 1'b1;
        end
        if (opens) begin
          groups[r][tail[r][INDEX-1:0]] <= '{
            slot:   log_open_slot,
            order:  log_open_order,
            closed: log_open_eog || log_open_eos,
            eog:    log_open_eog,
            eos:    log_open_eos,
            count:  6'd1
          };
        end
      end
    end

    // pointers
    always_ff @(posedge clk) begin
      if (rst) begin
        tail[r]      <= '0;
        accept[r]    <= '0;
        head[r]      <= '0;
        received[r]  <= '0;
        log_space[r] <= 1'b0;
      end else begin
        tail[r]      <= tail_next;
        head[r]      <= head_next;
        log_space[r] <= tail_next - head_next != (INDEX+1)'(DEPTH);
        if (accept_done) begin
          accept[r]   <= accept[r] + (INDEX+1)'(1);
          received[r] <= '0;
        end else if (record_written[r]) begin
          received[r] <= received[r] + 6'd1;
        end
      end
    end

    `ifndef SYNTHESIS
    // checked only once armed (kdet_check_arm)
    logic checks_armed;

    kdet_check_arm u_check_arm (
      .clk    (clk),
      .rst    (rst),
      .scan_en(scan_en),
      .armed  (checks_armed)
    );

    always_ff @(posedge clk) begin
      if (checks_armed) begin
        assert (!(opens && tail[r] - head[r] == (INDEX+1)'(DEPTH)))
          else $error("group queue of rank %0d overflows", r);
        assert (!(record_written[r] && accept_done))
          else $error("record written to a finished group of rank %0d", r);
      end
    end
    `endif
  end

  // output order
  always_ff @(posedge clk) begin
    if (rst) begin
      order_ranks <= '0;
      order_head  <= '0;
      order_tail  <= '0;
      order_used  <= '0;
    end else begin
      if (log_open) begin
        order_ranks[order_tail] <= log_open_rank;
        order_tail              <= order_tail + ORDER_INDEX'(1);
      end
      if (head_done) begin
        order_head <= order_head + ORDER_INDEX'(1);
      end
      order_used <= order_used + (ORDER_INDEX+1)'(log_open) - (ORDER_INDEX+1)'(head_done);
    end
  end

  // head group, registered
  group_t current_group;

  assign current_group = groups[current_rank][head[current_rank][INDEX-1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      head_rank   <= '0;
      head_slot   <= '0;
      head_order  <= 1'b0;
      head_closed <= 1'b0;
      head_eog    <= 1'b0;
      head_eos    <= 1'b0;
      head_count  <= '0;
    end else begin
      head_valid  <= order_used != '0 && !head_done;
      head_rank   <= current_rank;
      head_slot   <= current_group.slot;
      head_order  <= current_group.order;
      head_closed <= current_group.closed;
      head_eog    <= current_group.eog;
      head_eos    <= current_group.eos;
      head_count  <= current_group.count;
    end
  end

endmodule
