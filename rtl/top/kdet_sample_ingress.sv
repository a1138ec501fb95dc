// Sample ingress. Beats pass the port registers into a two-entry skid
// buffer, and the writer turns each tone into 12 sample words and a closing
// tag word in the FIFO. The tag word costs a write cycle, so s_smp_tready
// drops for one cycle in each tone and a tone takes 13 sample cycles.
module kdet_sample_ingress (
  input  logic        clk_smp,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [63:0] s_smp_tdata,
  input  logic [12:0] s_smp_tuser,
  input  logic        s_smp_tlast,
  input  logic        s_smp_tvalid,
  output logic        s_smp_tready,

  // FIFO write side
  input  logic        write_run,
  input  logic        write_room,
  output logic        write_valid,
  output logic [3:0]  write_word,
  output logic [63:0] write_data,
  output logic        write_tone_end
);

  localparam logic [3:0] LAST_BEAT = 4'd11;

  // port registers
  logic        port_valid;
  logic [63:0] port_data;
  logic [12:0] port_user;
  logic        port_last;

  always_ff @(posedge clk_smp) begin
    port_data <= s_smp_tdata;
    port_user <= s_smp_tuser;
    port_last <= s_smp_tlast;
  end

  always_ff @(posedge clk_smp) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= s_smp_tvalid & s_smp_tready;
    end
  end

  // skid buffer, entry 0 is the head
  logic [1:0]       skid_count;
  logic [1:0]       skid_count_next;
  logic [1:0][63:0] skid_data;
  logic [1:0][12:0] skid_user;
  logic [1:0]       skid_last;
  logic [1:0]       skid_load;
  logic [1:0]       skid_clock;

  logic        head_valid;
  logic [63:0] head_data;
  logic [12:0] head_user;
  logic        head_last;
  logic        take;

  assign head_valid = (skid_count != 2'd0) | port_valid;
  assign head_data  = (skid_count != 2'd0) ? skid_data[0] : port_data;
  assign head_user  = (skid_count != 2'd0) ? skid_user[0] : port_user;
  assign head_last  = (skid_count != 2'd0) ? skid_last[0] : port_last;

  always_comb begin
    skid_count_next = skid_count;
    skid_load = 2'b00;
    if (!write_run) begin
      skid_count_next = 2'd0;
    end else begin
      case (skid_count)
        2'd0: begin
          if (port_valid && !take) begin
            skid_count_next = 2'd1;
            skid_load[0] = 1'b1;
          end
        end
        2'd1: begin
          if (take) begin
            skid_count_next = port_valid ? 2'd1 : 2'd0;
            skid_load[0] = port_valid;
          end else if (port_valid) begin
            skid_count_next = 2'd2;
            skid_load[1] = 1'b1;
          end
        end
        default: begin
          // the ready rule leaves the port register empty here
          if (take) begin
            skid_count_next = 2'd1;
            skid_load[0] = 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_smp) begin
    if (reset) begin
      skid_count <= 2'd0;
      s_smp_tready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      // A beat may still arrive in the port register after this edge, so
      // ready needs room for two beats in the port register and skid.
      s_smp_tready <= write_run & ({1'b0, skid_count_next} + {2'd0, s_smp_tready} <= 3'd1);
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    kdet_clock_gate u_gate (
      .clk      (clk_smp),
      .enable   (skid_load[entry]),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(skid_clock[entry])
    );
  end

  // entry 0 takes entry 1 when the skid is full, else the port register
  always_ff @(posedge skid_clock[0]) begin
    if (skid_count == 2'd2) begin
      skid_data[0] <= skid_data[1];
      skid_user[0] <= skid_user[1];
      skid_last[0] <= skid_last[1];
    end else begin
      skid_data[0] <= port_data;
      skid_user[0] <= port_user;
      skid_last[0] <= port_last;
    end
  end

  always_ff @(posedge skid_clock[1]) begin
    skid_data[1] <= port_data;
    skid_user[1] <= port_user;
    skid_last[1] <= port_last;
  end

  // tone writer
  logic [3:0]  beat;
  logic        dropping;
  logic        upstream_in_tone;
  logic        tag_pending;
  logic [12:0] tag_user;
  logic        tag_length_error;
  logic [3:0]  tag_beats;
  logic        tone_ends;

  assign take = write_run & head_valid & ~tag_pending & (dropping | (beat != 4'd0) | write_room);
  assign tone_ends = head_last | (beat == LAST_BEAT);

  always_comb begin
    write_valid = 1'b0;
    write_word = beat + 4'd1;
    write_data = head_data;
    write_tone_end = 1'b0;
    if (tag_pending) begin
      write_valid = 1'b1;
      write_word = 4'd0;
      write_data = {46'd0, tag_beats, tag_length_error, tag_user};
      write_tone_end = 1'b1;
    end else if (take && !dropping) begin
      write_valid = 1'b1;
    end
  end

  // Whether the upstream is inside a tone, from the last beat it sent. After
  // a stop for a core reset, the writer drops the rest of that tone.
  always_ff @(posedge clk_smp) begin
    if (reset) begin
      upstream_in_tone <= 1'b0;
    end else if (port_valid) begin
      upstream_in_tone <= ~port_last;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (reset) begin
      beat <= '0;
      dropping <= 1'b0;
      tag_pending <= 1'b0;
    end else if (!write_run) begin
      beat <= '0;
      dropping <= port_valid ? ~port_last : upstream_in_tone;
      tag_pending <= 1'b0;
    end else if (tag_pending) begin
      tag_pending <= 1'b0;
    end else if (take && dropping) begin
      dropping <= ~head_last;
    end else if (take) begin
      if (tone_ends) begin
        beat <= '0;
        tag_pending <= 1'b1;
        dropping <= ~head_last;
      end else begin
        beat <= beat + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_smp) begin
    if (take && !dropping) begin
      if (beat == 4'd0) begin
        tag_user <= head_user;
      end
      if (tone_ends) begin
        tag_length_error <= ~(head_last & (beat == LAST_BEAT));
        tag_beats <= beat + 4'd1;
      end
    end
  end

endmodule
