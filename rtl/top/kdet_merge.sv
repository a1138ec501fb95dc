// LLR merge. Every record from the partitions is written into one of four
// rings in two 256x128 SRAMs, chosen by the rank of its group in its round,
// and read back in the order of the groups' first tones. A ring takes records
// only of the oldest group of its rank that is still missing tones, so a
// partition whose group is not yet due waits with llr_ready low. Tone numbers
// and flags of the records sit in flops beside the SRAMs.
module kdet_merge
  import kdet_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // group log from the dispatcher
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

  // records from the partitions
  input  logic [PARTITIONS-1:0]       llr_valid,
  input  logic [PARTITIONS-1:0][63:0] llr_data,
  input  logic [PARTITIONS-1:0][15:0] llr_tag,
  input  logic [PARTITIONS-1:0]       llr_sat,
  input  logic [PARTITIONS-1:0]       llr_last,
  output logic [PARTITIONS-1:0]       llr_ready,

  // LLR stream
  output logic [63:0]                 m_llr_tdata,
  output logic [16:0]                 m_llr_tuser,
  output logic                        m_llr_tlast,
  output logic                        m_llr_tvalid,
  input  logic                        m_llr_tready
);

  localparam int RINGS = 4;

  // Ring record places 0 to 169: rank 0 has 8, ranks 1 to 3 have 54 each.
  // Words 0 and 1 of record i sit at address i of SRAM 0 and 1, and word 2 at
  // address 170 + i div 2 of SRAM i mod 2. That fills 255 words of each SRAM.
  localparam logic [7:0] THIRD_WORD_BASE = 8'd170;

  function automatic logic [7:0] ring_first(input int r);
    case (r)
      0:       ring_first = 8'd0;
      1:       ring_first = 8'd8;
      2:       ring_first = 8'd62;
      default: ring_first = 8'd116;
    endcase
  endfunction

  function automatic logic [7:0] ring_last(input int r);
    case (r)
      0:       ring_last = 8'd7;
      1:       ring_last = 8'd61;
      2:       ring_last = 8'd115;
      default: ring_last = 8'd169;
    endcase
  endfunction

  function automatic logic [5:0] ring_size(input int r);
    ring_size = 6'(ring_last(r) - ring_first(r) + 8'd1);
  endfunction

  function automatic logic word_sram(input logic [1:0] index, input logic record_odd);
    word_sram = index == 2'd1 || (index == 2'd2 && record_odd);
  endfunction

  function automatic logic [7:0] word_address(input logic [1:0] index, input logic [7:0] record);
    word_address = index == 2'd2 ? THIRD_WORD_BASE + {1'b0, record[7:1]} : record;
  endfunction

  // group log
  logic [PARTITIONS-1:0]       record_written;
  logic [RINGS-1:0]            accept_valid;
  logic [RINGS-1:0][1:0]       accept_part;
  logic                        head_done;
  logic                        head_valid;
  logic [1:0]                  head_rank;
  logic [4:0]                  head_slot;
  logic                        head_order;
  logic                        head_closed;
  logic                        head_eog;
  logic                        head_eos;
  logic [5:0]                  head_count;

  kdet_merge_log u_log (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .log_open       (log_open),
    .log_open_rank  (log_open_rank),
    .log_open_slot  (log_open_slot),
    .log_open_order (log_open_order),
    .log_open_eog   (log_open_eog),
    .log_open_eos   (log_open_eos),
    .log_close      (log_close),
    .log_close_count(log_close_count),
    .log_close_eog  (log_close_eog),
    .log_eos        (log_eos),
    .log_space      (log_space),
    .record_written (record_written),
    .accept_valid   (accept_valid),
    .accept_part    (accept_part),
    .head_done      (head_done),
    .head_valid     (head_valid),
    .head_rank      (head_rank),
    .head_slot      (head_slot),
    .head_order     (head_order),
    .head_closed    (head_closed),
    .head_eog       (head_eog),
    .head_eos       (head_eos),
    .head_count     (head_count)
  );

  // skid buffers
  logic [PARTITIONS-1:0]         skid_valid;
  logic [PARTITIONS-1:0][1:0]    skid_index;
  logic [PARTITIONS-1:0][1:0]    skid_rank;
  logic [PARTITIONS-1:0][8:0]    skid_info;
  logic [PARTITIONS-1:0][127:0]  skid_data;
  logic [PARTITIONS-1:0]         skid_taken;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_skid
    kdet_merge_skid u_skid (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .llr_valid (llr_valid[p]),
      .llr_data  (llr_data[p]),
      .llr_tag   (llr_tag[p]),
      .llr_sat   (llr_sat[p]),
      .llr_last  (llr_last[p]),
      .llr_ready (llr_ready[p]),
      .word_valid(skid_valid[p]),
      .word_index(skid_index[p]),
      .word_rank (skid_rank[p]),
      .word_info (skid_info[p]),
      .word_data (skid_data[p]),
      .word_taken(skid_taken[p])
    );
  end

  // ring pointers
  logic [RINGS-1:0][7:0] write_record;
  logic [RINGS-1:0][7:0] read_record;
  logic [RINGS-1:0][5:0] ring_used;
  logic [RINGS-1:0]      ring_room;

  for (genvar r = 0; r < RINGS; r++) begin : g_room
    assign ring_room[r] = ring_used[r] != ring_size(r);
  end

  // write requests
  logic [PARTITIONS-1:0]      write_request;
  logic [PARTITIONS-1:0]      write_sram;
  logic [PARTITIONS-1:0][7:0] write_address;
  logic [PARTITIONS-1:0][7:0] write_place;

  // Requests are registered. A request one cycle old can only be wrong for
  // the partition granted in that cycle, whose skid moved on, or for a rank
  // whose group was closed in that cycle, so both are dropped for a cycle.
  // Ring counts follow a finished record one cycle late, so its ring takes
  // no request in that cycle either.
  logic [PARTITIONS-1:0] write_grant;
  logic [RINGS-1:0]      ring_filled;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_request
    assign write_place[p]   = write_record[skid_rank[p]];
    assign write_sram[p]    = word_sram(skid_index[p], write_place[p][0]);
    assign write_address[p] = word_address(skid_index[p], write_place[p]);

    always_ff @(posedge clk) begin
      if (rst) begin
        write_request[p] <= 1'b0;
      end else begin
        write_request[p] <= skid_valid[p]
                         && !write_grant[p]
                         && !log_close[skid_rank[p]]
                         && !ring_filled[skid_rank[p]]
                         && accept_valid[skid_rank[p]]
                         && accept_part[skid_rank[p]] == 2'(p)
                         && (skid_index[p] != 2'd0 || ring_room[skid_rank[p]]);
      end
    end
  end

  // read sequence of the head group
  logic       read_active;
  logic [1:0] read_index;
  logic [5:0] read_count;
  logic       read_start;
  logic       read_issue;
  logic       read_sram;
  logic [7:0] read_place;
  logic [7:0] read_address;
  logic       read_room;
  logic       record_due;
  logic       side_fresh;
  logic [1:0] buffered;
  logic       read_go;
  logic       read_go_sram;
  logic [7:0] read_go_address;
  logic       read_go_last;
  logic       pipe1_valid;
  logic       pipe2_valid;

  assign read_place   = read_record[head_rank];
  assign read_sram    = word_sram(read_index, read_place[0]);
  assign read_address = word_address(read_index, read_place);
  assign read_room    = 3'(buffered) + 3'(read_go) + 3'(pipe1_valid) + 3'(pipe2_valid) < 3'd3;

  // A record of an open group is read only when a later record of it is in
  // the ring, because only then do we know that it is not the group's last.
  assign record_due = ring_used[head_rank] != '0
                   && (head_closed ? read_count != head_count : ring_used[head_rank] >= 6'd2);
  assign read_start = head_valid && !read_active && record_due && read_room && side_fresh;
  assign read_issue = read_start || (read_active && read_room);
  assign head_done  = head_valid && !read_active && head_closed && read_count == head_count;

  // SRAM ports: the read decided in the previous cycle goes first, and one
  // write a cycle, in turn among the partitions, to the SRAM it leaves free
  logic [PARTITIONS-1:0] write_candidate;
  logic [1:0]            turn;
  logic                  writing;
  logic                  granted_sram;
  logic [7:0]            granted_address;
  logic [127:0]          granted_data;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_candidate
    assign write_candidate[p] = write_request[p] && !(read_go && read_go_sram == write_sram[p]);
  end

  always_comb begin
    logic found;
    found       = 1'b0;
    write_grant = '0;
    for (int step = 1; step <= PARTITIONS; step++) begin
      if (!found && write_candidate[2'(turn + 2'(step))]) begin
        found                             = 1'b1;
        write_grant[2'(turn + 2'(step))] = 1'b1;
      end
    end
  end

  always_comb begin
    granted_sram    = 1'b0;
    granted_address = '0;
    granted_data    = skid_data[0];
    for (int p = 0; p < PARTITIONS; p++) begin
      if (write_grant[p]) begin
        granted_sram    = write_sram[p];
        granted_address = write_address[p];
        granted_data    = skid_data[p];
      end
    end
  end

  assign writing    = |write_grant;
  assign skid_taken = write_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        if (write_grant[p]) begin
          turn <= 2'(p);
        end
      end
    end
  end

  // ring bookkeeping
  logic [RINGS-1:0] ring_emptied;

  for (genvar r = 0; r < RINGS; r++) begin : g_ring
    always_ff @(posedge clk) begin
      if (rst) begin
        ring_filled[r] <= 1'b0;
      end else begin
        ring_filled[r] <= 1'b0;
        for (int p = 0; p < PARTITIONS; p++) begin
          if (skid_taken[p] && skid_rank[p] == 2'(r) && skid_index[p] == 2'd2) begin
            ring_filled[r] <= 1'b1;
          end
        end
      end
    end

    assign ring_emptied[r] = read_issue && read_index == 2'd2 && head_rank == 2'(r);

    always_ff @(posedge clk) begin
      if (rst) begin
        write_record[r] <= ring_first(r);
        read_record[r]  <= ring_first(r);
        ring_used[r]    <= '0;
      end else begin
        if (ring_filled[r]) begin
          write_record[r] <= write_record[r] == ring_last(r) ? ring_first(r) : write_record[r] + 8'd1;
        end
        if (ring_emptied[r]) begin
          read_record[r] <= read_record[r] == ring_last(r) ? ring_first(r) : read_record[r] + 8'd1;
        end
        ring_used[r] <= ring_used[r] + 6'(ring_filled[r]) - 6'(ring_emptied[r]);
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
        assert (!(ring_filled[r] && !ring_emptied[r] && ring_used[r] == ring_size(r)))
          else $error("ring %0d overflows", r);
      end
    end
    `endif
  end

  assign record_written = ring_filled;

  // peak ring occupancy, for simulation
  logic [5:0] ring_peak_0;
  logic [5:0] ring_peak_1;
  logic [5:0] ring_peak_2;
  logic [5:0] ring_peak_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_peak_0 <= '0;
      ring_peak_1 <= '0;
      ring_peak_2 <= '0;
      ring_peak_3 <= '0;
    end else begin
      if (ring_used[0] > ring_peak_0) begin
        ring_peak_0 <= ring_used[0];
      end
      if (ring_used[1] > ring_peak_1) begin
        ring_peak_1 <= ring_used[1];
      end
      if (ring_used[2] > ring_peak_2) begin
        ring_peak_2 <= ring_used[2];
      end
      if (ring_used[3] > ring_peak_3) begin
        ring_peak_3 <= ring_used[3];
      end
    end
  end

  // side information of the records
  logic       side_write;
  logic [7:0] side_write_record;
  logic [8:0] side_write_info;
  logic [8:0] side_read_info;

  always_ff @(posedge clk) begin
    if (rst) begin
      side_write <= 1'b0;
    end else begin
      side_write <= 1'b0;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (write_grant[p] && skid_index[p] == 2'd0) begin
          side_write <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (write_grant[p]) begin
        side_write_record <= write_place[p];
        side_write_info   <= skid_info[p];
      end
    end
  end

  kdet_merge_side u_side (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .write_enable(side_write),
    .write_record(side_write_record),
    .write_info  (side_write_info),
    .read_record (read_place),
    .read_info   (side_read_info)
  );

  // The side information of the next record is read a cycle ahead. It is
  // stale after a record or a group ends, so a record waits for a fresh copy.
  logic [8:0] side_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      side_fresh <= 1'b0;
    end else begin
      side_fresh <= head_valid && !head_done && !(|ring_emptied);
    end
  end

  always_ff @(posedge clk) begin
    side_next <= side_read_info;
  end

  // read sequencing
  logic [16:0] read_go_user;
  logic [16:0] record_user;
  logic [16:0] start_user;
  logic        record_last;

  assign record_last = head_closed && read_count + 6'd1 == head_count;
  assign start_user  = {head_order, side_next[8:6], record_last && head_eos,
                        record_last && head_eog, side_next[5:0], head_slot};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_index  <= '0;
      read_count  <= '0;
      record_user <= '0;
    end else begin
      if (read_start) begin
        read_count  <= read_count + 6'd1;
        record_user <= start_user;
      end else if (head_done) begin
        read_count <= '0;
      end
      if (read_issue) begin
        read_active <= read_index != 2'd2;
        read_index  <= read_index == 2'd2 ? 2'd0 : read_index + 2'd1;
      end
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (rst) begin
      read_go <= 1'b0;
    end else begin
      read_go <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_go_sram    <= read_sram;
    read_go_address <= read_address;
    read_go_user    <= read_start ? start_user : record_user;
    read_go_last    <= read_index == 2'd2;
  end

  // SRAM input registers; both SRAMs share the write data register
  logic [1:0]        sram_enable;
  logic [1:0]        sram_write;
  logic [1:0][7:0]   sram_address;
  logic [127:0]      sram_write_data;
  logic [1:0][127:0] sram_read_data;
  logic              sram_data_clk;

  kdet_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (writing),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(sram_data_clk)
  );

  always_ff @(posedge sram_data_clk) begin
    sram_write_data <= granted_data;
  end

  for (genvar m = 0; m < 2; m++) begin : g_sram
    logic write_here;
    logic read_here;

    assign write_here = writing && granted_sram == 1'(m);
    assign read_here  = read_go && read_go_sram == 1'(m);

    always_ff @(posedge clk) begin
      if (rst) begin
        sram_enable[m]  <= 1'b0;
        sram_write[m]   <= 1'b0;
        sram_address[m] <= '0;
      end else begin
        sram_enable[m]  <= write_here || read_here;
        sram_write[m]   <= write_here;
        sram_address[m] <= write_here ? granted_address : read_go_address;
      end
    end

    kdet_sram_256x128 u_ring_sram (
      .clk       (clk),
      .enable    (sram_enable[m]),
      .write     (sram_write[m]),
      .address   (sram_address[m]),
      .write_data(sram_write_data),
      .read_data (sram_read_data[m])
    );
  end

  // read pipeline: decision, port, SRAM access, word buffer
  logic        pipe1_sram;
  logic        pipe2_sram;
  logic [16:0] pipe1_user;
  logic [16:0] pipe2_user;
  logic        pipe1_last;
  logic        pipe2_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe1_valid <= 1'b0;
      pipe2_valid <= 1'b0;
    end else begin
      pipe1_valid <= read_go;
      pipe2_valid <= pipe1_valid;
    end
  end

  always_ff @(posedge clk) begin
    pipe1_sram <= read_go_sram;
    pipe1_user <= read_go_user;
    pipe1_last <= read_go_last;
    pipe2_sram <= pipe1_sram;
    pipe2_user <= pipe1_user;
    pipe2_last <= pipe1_last;
  end

  kdet_merge_output u_output (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .word_valid  (pipe2_valid),
    .word_data   (sram_read_data[pipe2_sram]),
    .word_user   (pipe2_user),
    .word_last   (pipe2_last),
    .word_count  (buffered),
    .m_llr_tdata (m_llr_tdata),
    .m_llr_tuser (m_llr_tuser),
    .m_llr_tlast (m_llr_tlast),
    .m_llr_tvalid(m_llr_tvalid),
    .m_llr_tready(m_llr_tready)
  );

endmodule
