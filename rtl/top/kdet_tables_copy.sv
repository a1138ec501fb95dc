// Copy engine and table-write port. A finished group holds dispatch of its
// slot, waits until the slot is idle, then streams the 128 staged H words and
// the 40 G words into partition slot mod 4 on the table-write bus. A
// configuration beat is written the same way in a single cycle, on a cycle
// that the copy leaves free. Both writers wait until the hold has been seen
// for two cycles, so no tone can meet tables that are half rewritten.
module kdet_tables_copy
  import kdet_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst,

  // finished group
  input  logic        group_ready,
  input  logic [4:0]  group_slot,
  input  logic        group_half,
  output logic        group_done,

  // configuration beat at the head of the ingress
  input  logic        config_request,
  input  logic [4:0]  config_slot,
  input  logic [63:0] config_data,
  input  logic        config_good,
  output logic        config_accept,
  output logic        config_written,
  output logic [4:0]  config_written_slot,
  output logic        config_written_good,

  // dispatcher
  output logic [23:0] dispatch_hold,
  input  logic [23:0] slot_idle,

  // staging reads, data two cycles after the grant
  output logic        read_request,
  output logic [7:0]  read_address,
  input  logic        read_grant,
  input  logic [63:0] read_data,

  // G words, two cycles after the index
  output logic [5:0]  word_index,
  input  logic [63:0] word_data,

  // table writes
  output logic [3:0]  tw_valid,
  output logic [1:0]  tw_target,
  output logic [9:0]  tw_addr,
  output logic [63:0] tw_data
);

  localparam int COPY_WORDS = H_WORDS_PER_SLOT + G_WORDS_PER_SLOT;

  typedef enum logic [1:0] {
    COPY_IDLE,
    COPY_HOLD,
    COPY_STREAM,
    COPY_DRAIN
  } copy_state_t;

  copy_state_t state;
  logic [4:0]  copy_slot;
  logic        copy_half;
  logic [1:0]  copy_age;
  logic [7:0]  word;
  logic [7:0]  g_base;
  logic        issue;
  logic [1:0]  issue_valid;
  logic [1:0][7:0] issue_word;
  logic        landing;

  assign read_request = state == COPY_STREAM && word < 8'(H_WORDS_PER_SLOT);
  assign read_address = {copy_half, word[6:0]};
  assign word_index = word[5:0];
  assign issue = state == COPY_STREAM && (word[7] || read_grant);
  assign landing = issue_valid[1];
  assign group_done = state == COPY_DRAIN && issue_valid == 2'b00;

  // copy sequence
  always_ff @(posedge clk_core) begin
    if (rst) begin
      state <= COPY_IDLE;
    end else begin
      case (state)
        COPY_IDLE: begin
          if (group_ready) begin
            state <= COPY_HOLD;
          end
        end
        COPY_HOLD: begin
          if (copy_age == 2'd2 && slot_idle[copy_slot]) begin
            state <= COPY_STREAM;
          end
        end
        COPY_STREAM: begin
          if (issue && word == 8'(COPY_WORDS - 1)) begin
            state <= COPY_DRAIN;
          end
        end
        COPY_DRAIN: begin
          if (group_done) begin
            state <= COPY_IDLE;
          end
        end
        default: state <= COPY_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == COPY_IDLE) begin
      copy_slot <= group_slot;
      copy_half <= group_half;
      g_base <= {group_slot[4:2], 5'd0} + {2'd0, group_slot[4:2], 3'd0};
    end
  end

  always_ff @(posedge clk_core) begin
    if (state != COPY_STREAM) begin
      word <= 8'd0;
    end else if (issue) begin
      word <= word + 8'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      issue_valid <= 2'b00;
    end else begin
      issue_valid <= {issue_valid[0], issue};
    end
  end

  always_ff @(posedge clk_core) begin
    issue_word <= {issue_word[0], word};
  end

  // configuration writer
  logic       config_active;
  logic [4:0] config_held_slot;
  logic [1:0] config_age;

  assign config_accept = config_active && config_age == 2'd2 && slot_idle[config_held_slot] && !landing;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      config_active <= 1'b0;
    end else if (config_accept) begin
      config_active <= 1'b0;
    end else if (config_request) begin
      config_active <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!config_active) begin
      config_held_slot <= config_slot;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      config_written <= 1'b0;
    end else begin
      config_written <= config_accept;
    end
  end

  always_ff @(posedge clk_core) begin
    config_written_slot <= config_held_slot;
    config_written_good <= config_good;
  end

  // Hold ages count the cycles in which the registered hold was already
  // visible to the dispatcher. A writer starts at an age of 2.
  always_ff @(posedge clk_core) begin
    if (rst || state == COPY_IDLE || !dispatch_hold[copy_slot]) begin
      copy_age <= 2'd0;
    end else if (copy_age != 2'd2) begin
      copy_age <= copy_age + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst || !config_active || !dispatch_hold[config_held_slot]) begin
      config_age <= 2'd0;
    end else if (config_age != 2'd2) begin
      config_age <= config_age + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      dispatch_hold <= 24'd0;
    end else begin
      dispatch_hold <= (state != COPY_IDLE ? 24'd1 << copy_slot : 24'd0)
                     | (config_active ? 24'd1 << config_held_slot : 24'd0);
    end
  end

  // table-write port
  always_ff @(posedge clk_core) begin
    if (rst) begin
      tw_valid <= 4'd0;
    end else if (landing) begin
      tw_valid <= 4'd1 << copy_slot[1:0];
    end else if (config_accept) begin
      tw_valid <= 4'd1 << config_held_slot[1:0];
    end else begin
      tw_valid <= 4'd0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (landing) begin
      if (issue_word[1][7]) begin
        tw_target <= TW_G;
        tw_addr <= {2'd0, g_base + {2'd0, issue_word[1][5:0]}};
        tw_data <= word_data;
      end else begin
        tw_target <= TW_H;
        tw_addr <= {copy_slot[4:2], issue_word[1][6:0]};
        tw_data <= read_data;
      end
    end else if (config_accept) begin
      tw_target <= TW_CONFIG;
      tw_addr <= {7'd0, config_held_slot[4:2]};
      tw_data <= config_data;
    end
  end

endmodule
