// Channel-estimate ingress. Beats pass the port registers into a four-entry
// skid buffer, whose head a parser reads one packet at a time. Each group of
// three H beats is one antenna's eight entries, which the unpacker writes as
// four staging words {H[a][u+4], H[a][u]} at half * 128 + 32 u + a. A
// configuration beat stays at the head of the buffer until the copy engine
// has written it to its partition.
module kdet_tables_ingress
  import kdet_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst,
  input  logic             partitions_ready,

  input  logic [63:0]      s_chest_tdata,
  input  logic             s_chest_tlast,
  input  logic             s_chest_tvalid,
  output logic             s_chest_tready,

  // staging writes
  output logic             stage_write,
  output logic [7:0]       stage_address,
  output logic [63:0]      stage_data,

  // staging halves
  output logic [1:0]       half_ready,
  output logic [1:0][4:0]  half_slot,
  output logic [1:0][15:0] half_noise,
  output logic [1:0]       half_cancel,
  input  logic             half_release,
  input  logic             half_release_index,

  // configuration beat at the head
  output logic             config_request,
  output logic [4:0]       config_slot,
  output logic [63:0]      config_data,
  output logic             config_good,
  input  logic             config_accept,

  // H packet of the wrong length
  output logic             h_invalidate,
  output logic [4:0]       h_invalidate_slot
);

  localparam int SKID_DEPTH = 4;

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_H_DATA,
    PARSE_DROP
  } parse_state_t;

  typedef enum logic [1:0] {
    HALF_FREE,
    HALF_FILL,
    HALF_READY
  } half_state_t;

  // port registers
  logic        port_valid;
  logic        port_valid_previous;
  logic [63:0] port_data;
  logic        port_last;
  logic        port_accept;
  logic        ready_next;

  assign port_accept = s_chest_tvalid & s_chest_tready;

  always_ff @(posedge clk_core) begin
    port_data <= s_chest_tdata;
    port_last <= s_chest_tlast;
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_valid_previous <= 1'b0;
      s_chest_tready <= 1'b0;
    end else begin
      port_valid <= port_accept;
      port_valid_previous <= port_valid;
      s_chest_tready <= ready_next;
    end
  end

  // skid buffer
  logic [64:0] skid_entry [SKID_DEPTH];
  logic [64:0] head_entry;
  logic [1:0]  skid_write_pointer;
  logic [1:0]  skid_read_pointer;
  logic [2:0]  skid_count;
  logic [2:0]  skid_count_next;
  logic        pop;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;

  assign head_valid = skid_count != 3'd0;
  assign head_entry = skid_entry[skid_read_pointer];
  assign head_data = head_entry[63:0];
  assign head_last = head_entry[64];

  always_ff @(posedge clk_core) begin
    if (port_valid) begin
      skid_entry[skid_write_pointer] <= {port_last, port_data};
    end
  end

  always_comb begin
    skid_count_next = skid_count;
    if (port_valid && !pop) begin
      skid_count_next = skid_count + 3'd1;
    end else if (!port_valid && pop) begin
      skid_count_next = skid_count - 3'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      skid_write_pointer <= 2'd0;
      skid_read_pointer <= 2'd0;
      skid_count <= 3'd0;
    end else begin
      if (port_valid) begin
        skid_write_pointer <= skid_write_pointer + 2'd1;
      end
      if (pop) begin
        skid_read_pointer <= skid_read_pointer + 2'd1;
      end
      skid_count <= skid_count_next;
    end
  end

  // Ready is registered, so it must leave room for the beat in the port
  // register and for one more beat accepted at the next edge. The last term
  // keeps the port to 3 beats in any 4 cycles, the rate of the unpacker.
  always_comb begin
    ready_next = partitions_ready;
    if ({1'b0, skid_count_next} + {3'd0, port_accept} > 4'(SKID_DEPTH - 1)) begin
      ready_next = 1'b0;
    end
    if (port_accept && port_valid && port_valid_previous) begin
      ready_next = 1'b0;
    end
  end

  // header fields
  logic [3:0] head_type;
  logic [4:0] head_slot;
  logic       head_slot_ok;
  logic [3:0] config_users;
  logic [1:0] config_iterations;
  logic       config_fields_ok;

  assign head_type = head_data[63:60];
  assign head_slot = head_data[4:0];
  assign head_slot_ok = head_slot < 5'(SLOTS);
  assign config_users = head_data[11:8];
  assign config_iterations = head_data[13:12];

  always_comb begin
    config_fields_ok = (config_users != 4'd0) && (config_users <= 4'(USERS)) && (config_iterations != 2'd0);
    for (int u = 0; u < USERS; u++) begin
      if (4'(u) < config_users) begin
        if (head_data[24 + 3 * u +: 3] == 3'd0 || head_data[24 + 3 * u +: 3] > 3'd4) begin
          config_fields_ok = 1'b0;
        end
      end
    end
  end

  // parser
  parse_state_t parse_state;
  logic         fill_pointer;
  logic [1:0]   antenna_phase;
  logic [4:0]   antenna;
  logic [1:0][1:0] half_state;
  logic         header_is_config;
  logic         header_is_h;
  logic         end_of_data;
  logic [2:0]   out_count;
  logic         unpack_room;

  assign header_is_config = head_type == PKT_CONFIG && head_last && head_slot_ok;
  assign header_is_h = head_type == PKT_H && !head_last && head_slot_ok;
  assign end_of_data = antenna == 5'd31 && antenna_phase == 2'd2;
  assign unpack_room = antenna_phase != 2'd2 || out_count <= 3'd1;

  assign config_request = parse_state == PARSE_HEADER && head_valid && header_is_config;
  assign config_slot = head_slot;
  assign config_data = head_data;
  assign config_good = config_fields_ok;

  always_comb begin
    pop = 1'b0;
    case (parse_state)
      PARSE_HEADER: begin
        if (head_valid) begin
          if (header_is_config) begin
            pop = config_accept;
          end else if (header_is_h) begin
            pop = half_state[fill_pointer] == HALF_FREE;
          end else begin
            pop = 1'b1;
          end
        end
      end
      PARSE_H_DATA: pop = head_valid && unpack_room;
      PARSE_DROP: pop = head_valid;
      default: pop = 1'b0;
    endcase
  end

  // H packet events
  logic h_start;
  logic h_good_end;
  logic h_bad_end;
  logic h_empty;
  logic h_load_words;

  assign h_start = parse_state == PARSE_HEADER && pop && header_is_h;
  assign h_empty = parse_state == PARSE_HEADER && pop && head_type == PKT_H && head_last && head_slot_ok;
  assign h_good_end = parse_state == PARSE_H_DATA && pop && end_of_data && head_last;
  assign h_bad_end = parse_state == PARSE_H_DATA && pop && (end_of_data != head_last);
  assign h_load_words = parse_state == PARSE_H_DATA && pop && antenna_phase == 2'd2;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      parse_state <= PARSE_HEADER;
      antenna_phase <= 2'd0;
      antenna <= 5'd0;
      fill_pointer <= 1'b0;
    end else begin
      case (parse_state)
        PARSE_HEADER: begin
          if (pop) begin
            if (header_is_h) begin
              parse_state <= PARSE_H_DATA;
            end else if (!head_last) begin
              parse_state <= PARSE_DROP;
            end
          end
          antenna_phase <= 2'd0;
          antenna <= 5'd0;
        end
        PARSE_H_DATA: begin
          if (pop) begin
            if (end_of_data && !head_last) begin
              parse_state <= PARSE_DROP;
            end else if (end_of_data || head_last) begin
              parse_state <= PARSE_HEADER;
            end
            if (antenna_phase == 2'd2) begin
              antenna_phase <= 2'd0;
              antenna <= antenna + 5'd1;
            end else begin
              antenna_phase <= antenna_phase + 2'd1;
            end
          end
        end
        PARSE_DROP: begin
          if (pop && head_last) begin
            parse_state <= PARSE_HEADER;
          end
        end
        default: parse_state <= PARSE_HEADER;
      endcase
      if (h_good_end) begin
        fill_pointer <= !fill_pointer;
      end
    end
  end

  // wrong length: invalidate the slot and cancel a staged copy of it
  logic [4:0] filling_slot;

  assign filling_slot = half_slot[fill_pointer];

  always_ff @(posedge clk_core) begin
    if (rst) begin
      h_invalidate <= 1'b0;
    end else begin
      h_invalidate <= h_empty || h_bad_end;
    end
  end

  always_ff @(posedge clk_core) begin
    if (h_empty) begin
      h_invalidate_slot <= head_slot;
    end else if (h_bad_end) begin
      h_invalidate_slot <= filling_slot;
    end
  end

  // staging halves
  logic out_last;
  logic out_half;
  logic last_word_written;

  assign last_word_written = out_count == 3'd1 && out_last;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      half_state <= {HALF_FREE, HALF_FREE};
      half_cancel <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if ((h_empty && half_state[h] == HALF_READY && half_slot[h] == head_slot)
            || (h_bad_end && half_state[h] == HALF_READY && half_slot[h] == filling_slot)) begin
          half_cancel[h] <= 1'b1;
        end
      end
      if (h_start) begin
        half_state[fill_pointer] <= HALF_FILL;
        half_cancel[fill_pointer] <= 1'b0;
      end
      if (h_bad_end) begin
        half_state[fill_pointer] <= HALF_FREE;
      end
      if (last_word_written) begin
        half_state[out_half] <= HALF_READY;
      end
      if (half_release) begin
        half_state[half_release_index] <= HALF_FREE;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (h_start) begin
      half_slot[fill_pointer] <= head_slot;
      half_noise[fill_pointer] <= head_data[31:16];
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_ready[h] = half_state[h] == HALF_READY;
    end
  end

  // unpacker
  logic [127:0] beat_pair;
  logic [191:0] antenna_bits;
  logic [191:0] out_words;
  logic [1:0]   out_word;
  logic [4:0]   out_antenna;

  assign antenna_bits = {head_data, beat_pair};

  always_ff @(posedge clk_core) begin
    if (parse_state == PARSE_H_DATA && pop && antenna_phase == 2'd0) begin
      beat_pair[63:0] <= head_data;
    end
    if (parse_state == PARSE_H_DATA && pop && antenna_phase == 2'd1) begin
      beat_pair[127:64] <= head_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (h_load_words) begin
      for (int u = 0; u < 4; u++) begin
        out_words[48 * u +: 48] <= {antenna_bits[24 * (u + 4) +: 24], antenna_bits[24 * u +: 24]};
      end
      out_antenna <= antenna;
      out_half <= fill_pointer;
    end else if (stage_write) begin
      out_words <= {48'd0, out_words[191:48]};
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      out_count <= 3'd0;
      out_word <= 2'd0;
      out_last <= 1'b0;
    end else if (h_load_words) begin
      out_count <= 3'd4;
      out_word <= 2'd0;
      out_last <= h_good_end;
    end else if (stage_write) begin
      out_count <= out_count - 3'd1;
      out_word <= out_word + 2'd1;
    end
  end

  assign stage_write = out_count != 3'd0;
  assign stage_address = {out_half, out_word, out_antenna};
  assign stage_data = {16'd0, out_words[47:0]};

endmodule
