// Matched filter yMF = H^H y of the oldest complete tone in the staging
// buffer. Every cycle one H word and one staging word are read, and each lane
// accumulates one user over 32 consecutive antennas, so a tone takes
// 256 / LANES cycles. The result waits in its own register until the
// Richardson unit takes it, and the next tone holds before it would write.
module kdet_matched_filter
  import kdet_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         smp_valid,
  input  logic         smp_first,
  input  logic [47:0]  smp_data,
  input  logic [15:0]  smp_tag,
  output logic         tone_free,
  output logic         idle,

  input  logic         h_write,
  input  logic [9:0]   h_write_address,
  input  logic [63:0]  h_write_data,

  output logic         result_valid,
  input  logic         result_take,
  output logic [255:0] result_ymf,
  output logic [15:0]  result_tag
);

  localparam int PASSES = USERS / LANES;
  localparam int H_MACROS = 3;

  function automatic logic signed [15:0] round_saturate(input logic signed [39:0] value);
    logic signed [29:0] rounded;
    rounded = 30'((value + 40'sd512) >>> 10);
    if (rounded > 30'sd32767) begin
      return 16'sh7fff;
    end else if (rounded < -30'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  // staging writes
  logic [2:0] write_tone;
  logic [3:0] write_word;
  logic [3:0] write_index;
  logic       write_complete;
  logic [2:0] tone_slot [STAGE_TONES];
  logic [3:0] tones_ready;

  assign write_index    = smp_first ? 4'd0 : write_word;
  assign write_complete = smp_valid && write_index == 4'd15;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_tone <= '0;
      write_word <= '0;
    end else if (smp_valid) begin
      write_word <= write_index + 4'd1;
      if (write_complete) begin
        write_tone <= write_tone + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid && smp_first) begin
      tone_slot[write_tone] <= smp_tag[2:0];
    end
  end

  // read sequencing
  logic       busy;
  logic [2:0] read_tone;
  logic [2:0] pass;
  logic [4:0] antenna;
  logic [2:0] slot;
  logic       result_full;
  logic       draining;
  logic       conflict;
  logic       hold_result;
  logic       issue;
  logic       finishing;
  logic       start;
  logic [2:0] start_tone;

  // A table write wins the macro, and the read waits a cycle.
  assign conflict    = h_write && h_write_address[9:8] == slot[2:1];
  // The first users of the next tone hold before their last antenna while
  // the previous result is still waiting to be taken.
  assign hold_result = pass == 3'd0 && antenna == 5'd31 && (result_full || draining);
  assign issue       = busy && !conflict && !hold_result;
  assign finishing   = issue && pass == 3'(PASSES - 1) && antenna == 5'd31;
  assign start       = (!busy || finishing) && tones_ready != 4'd0;
  assign start_tone  = busy ? read_tone + 3'd1 : read_tone;
  assign tone_free   = finishing;
  assign idle        = !busy && tones_ready == 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy        <= 1'b0;
      read_tone   <= '0;
      pass        <= '0;
      antenna     <= '0;
      tones_ready <= '0;
    end else begin
      tones_ready <= tones_ready + 4'(write_complete) - 4'(start);
      if (finishing) begin
        read_tone <= read_tone + 3'd1;
      end
      if (start) begin
        busy    <= 1'b1;
        pass    <= '0;
        antenna <= '0;
      end else if (finishing) begin
        busy <= 1'b0;
      end else if (issue) begin
        antenna <= antenna + 5'd1;
        if (antenna == 5'd31) begin
          pass <= pass + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot <= tone_slot[start_tone];
    end
  end

  // macro pins
  logic [H_MACROS-1:0] h_enable_q;
  logic [H_MACROS-1:0] h_write_q;
  logic [7:0]          h_address_q [H_MACROS];
  logic [63:0]         h_data_q;
  logic [63:0]         h_read_data [H_MACROS];
  logic                stage_read_q;
  logic [6:0]          stage_address_q;
  logic [63:0]         stage_read_data;

  for (genvar m = 0; m < H_MACROS; m++) begin : g_h_macro
    logic write_here;
    logic read_here;

    assign write_here = h_write && h_write_address[9:8] == 2'(m);
    assign read_here  = issue && slot[2:1] == 2'(m);

    always_ff @(posedge clk) begin
      if (reset) begin
        h_enable_q[m] <= 1'b0;
      end else begin
        h_enable_q[m] <= write_here || read_here;
      end
      h_write_q[m]   <= write_here;
      h_address_q[m] <= write_here ? h_write_address[7:0] : {slot[0], pass[1:0], antenna};
    end

    kdet_sram_256x64 u_h_table (
      .clk       (clk),
      .enable    (h_enable_q[m]),
      .write     (h_write_q[m]),
      .address   (h_address_q[m]),
      .write_data(h_data_q),
      .read_data (h_read_data[m])
    );
  end

  always_ff @(posedge clk) begin
    if (h_write) begin
      h_data_q <= h_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_read_q <= 1'b0;
    end else begin
      stage_read_q <= issue;
    end
    stage_address_q <= {read_tone, antenna[4:1]};
  end

  kdet_regfile_128x64 u_staging (
    .clk          (clk),
    .write_enable (smp_valid),
    .write_address({write_tone, write_index}),
    .write_data   ({smp_first ? smp_tag : 16'h0000, smp_data}),
    .read_enable  (stage_read_q),
    .read_address (stage_address_q),
    .read_data    (stage_read_data)
  );

  // read flags, one stage per register
  logic       valid_1;
  logic [1:0] macro_1;
  logic       half_1;
  logic       odd_1;
  logic       first_1;
  logic       last_1;
  logic [2:0] pass_1;
  logic       tone_first_1;
  logic       tone_last_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= issue;
    end
    macro_1      <= slot[2:1];
    half_1       <= LANES == 1 && pass[2];
    odd_1        <= antenna[0];
    first_1      <= antenna == 5'd0;
    last_1       <= antenna == 5'd31;
    pass_1       <= pass;
    tone_first_1 <= pass == 3'd0 && antenna == 5'd0;
    tone_last_1  <= finishing;
  end

  // flags of the cycle in which the macros drive their outputs
  logic       valid_m;
  logic [1:0] macro_m;
  logic       half_m;
  logic       odd_m;
  logic       first_m;
  logic       last_m;
  logic [2:0] pass_m;
  logic       tone_first_m;
  logic       tone_last_m;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_m <= 1'b0;
    end else begin
      valid_m <= valid_1;
    end
    macro_m      <= macro_1;
    half_m       <= half_1;
    odd_m        <= odd_1;
    first_m      <= first_1;
    last_m       <= last_1;
    pass_m       <= pass_1;
    tone_first_m <= tone_first_1;
    tone_last_m  <= tone_last_1;
  end

  // macro outputs
  logic [47:0] h_word;
  logic [47:0] h_q;
  logic [23:0] y_q [LANES];
  logic [15:0] tag_q;
  logic        valid_2;
  logic        first_2;
  logic        last_2;
  logic [2:0]  pass_2;
  logic        tone_last_2;

  always_comb begin
    h_word = '0;
    for (int m = 0; m < H_MACROS; m++) begin
      if (macro_m == 2'(m)) begin
        h_word = h_read_data[m][47:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    h_q[47:24] <= h_word[47:24];
    h_q[23:0]  <= half_m ? h_word[47:24] : h_word[23:0];
    for (int l = 0; l < LANES; l++) begin
      y_q[l] <= odd_m ? stage_read_data[47:24] : stage_read_data[23:0];
    end
    if (valid_m && tone_first_m) begin
      tag_q <= stage_read_data[63:48];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_m;
    end
    first_2     <= first_m;
    last_2      <= last_m;
    pass_2      <= pass_m;
    tone_last_2 <= tone_last_m;
  end

  // lanes
  logic signed [39:0] acc_re [LANES];
  logic signed [39:0] acc_im [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    kdet_cmac #(.WIDTH(12), .CONJUGATE(1'b1)) u_lane (
      .clk     (clk),
      .reset   (reset),
      .in_valid(valid_2),
      .in_first(first_2),
      .a       (h_q[24*l+:24]),
      .b       (y_q[l]),
      .acc_re  (acc_re[l]),
      .acc_im  (acc_im[l])
    );
  end

  // row ends, delayed to the accumulator
  logic [2:0] row_end_pipe;
  logic [2:0] tone_end_pipe;
  logic [2:0] pass_pipe [3];
  logic       row_end;
  logic       tone_end;
  logic [2:0] row_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_end_pipe <= '0;
    end else begin
      row_end_pipe <= {row_end_pipe[1:0], valid_2 && last_2};
    end
    tone_end_pipe <= {tone_end_pipe[1:0], tone_last_2};
    pass_pipe[0]  <= pass_2;
    for (int i = 1; i < 3; i++) begin
      pass_pipe[i] <= pass_pipe[i-1];
    end
  end

  assign row_end  = row_end_pipe[2];
  assign tone_end = row_end_pipe[2] && tone_end_pipe[2];
  assign row_pass = pass_pipe[2];

  // result registers
  for (genvar u = 0; u < USERS; u++) begin : g_result
    localparam int LANE = (LANES == 2) ? u / 4 : 0;
    localparam int PASS = (LANES == 2) ? u % 4 : u;

    logic        write_user;
    logic        result_clk;
    logic [31:0] value;

    assign write_user = row_end && row_pass == 3'(PASS);

    kdet_clock_gate u_gate (
      .clk      (clk),
      .enable   (write_user),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      value <= {round_saturate(acc_im[LANE]), round_saturate(acc_re[LANE])};
    end

    assign result_ymf[32*u+:32] = value;
  end

  always_ff @(posedge clk) begin
    if (row_end && row_pass == 3'd0) begin
      result_tag <= tag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_full <= 1'b0;
      draining    <= 1'b0;
    end else begin
      if (tone_end) begin
        result_full <= 1'b1;
      end else if (result_take) begin
        result_full <= 1'b0;
      end
      if (finishing) begin
        draining <= 1'b1;
      end else if (tone_end) begin
        draining <= 1'b0;
      end
    end
  end

  assign result_valid = result_full;

endmodule
