// Two-clock sample FIFO of four tones in the 64x64 register file, each tone
// in a 16-word region (tag word, then 12 sample words). Both pointers count
// whole tones in Gray code, so each pointer moves by one bit when a tone is
// published or freed. A reset of either side empties the FIFO from both
// sides through the reset handshake before that side leaves reset.
module kdet_sample_fifo (
  input  logic        clk_smp,
  input  logic        smp_reset,
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        scan_en,

  // tone words from the ingress, clk_smp
  input  logic        write_valid,
  input  logic [3:0]  write_word,
  input  logic [63:0] write_data,
  input  logic        write_tone_end,
  output logic        write_room,
  output logic        write_run,

  // tones to the dispatcher, clk_core
  output logic        fifo_tone_ready,
  input  logic        fifo_tone_pop,
  output logic        fifo_word_valid,
  output logic        fifo_word_first,
  output logic [63:0] fifo_word_data,
  output logic        fifo_flush
);

  localparam int LAST_WORD = 12;

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] value);
    return {value[2], value[2] ^ value[1], value[2] ^ value[1] ^ value[0]};
  endfunction

  // crossings
  logic [2:0] write_gray;
  logic [2:0] read_gray;
  logic [2:0] write_gray_core;
  logic [2:0] read_gray_smp;
  logic       smp_request;
  logic       smp_acknowledge;
  logic       core_request;
  logic       core_acknowledge;
  logic [1:0] smp_handshake_core;
  logic [1:0] core_handshake_smp;

  kdet_sync #(.WIDTH(3)) u_sync_write_gray (
    .clk     (clk_core),
    .async_in(write_gray),
    .sync_out(write_gray_core)
  );

  kdet_sync #(.WIDTH(3)) u_sync_read_gray (
    .clk     (clk_smp),
    .async_in(read_gray),
    .sync_out(read_gray_smp)
  );

  kdet_sync #(.WIDTH(2)) u_sync_smp_handshake (
    .clk     (clk_core),
    .async_in({smp_acknowledge, smp_request}),
    .sync_out(smp_handshake_core)
  );

  kdet_sync #(.WIDTH(2)) u_sync_core_handshake (
    .clk     (clk_smp),
    .async_in({core_acknowledge, core_request}),
    .sync_out(core_handshake_smp)
  );

  // write side, clk_smp
  logic       smp_clear;
  logic [2:0] write_tone;
  logic [2:0] write_used;
  logic       macro_write;

  // The sample side is never busy: a tone being received is dropped.
  kdet_reset_handshake #(
    .CLEAR_COUNT      (2),
    .ACKNOWLEDGE_COUNT(6)
  ) u_smp_handshake (
    .clk           (clk_smp),
    .reset         (smp_reset),
    .busy          (1'b0),
    .request_in    (core_handshake_smp[0]),
    .acknowledge_in(core_handshake_smp[1]),
    .request       (smp_request),
    .acknowledge   (smp_acknowledge),
    .run           (write_run),
    .clear         (smp_clear)
  );

  assign write_used  = write_tone - from_gray(read_gray_smp);
  assign write_room  = write_used < 3'd4;
  assign macro_write = write_valid & write_run;

  always_ff @(posedge clk_smp) begin
    if (smp_clear) begin
      write_tone <= '0;
      write_gray <= '0;
    end else if (macro_write && write_tone_end) begin
      write_tone <= write_tone + 1'b1;
      write_gray <= to_gray(write_tone + 1'b1);
    end
  end

  // read side, clk_core
  logic        core_run;
  logic        core_clear;
  logic        core_cleared;
  logic        reading;
  logic [3:0]  read_word;
  logic [2:0]  read_tone;
  logic [2:0]  read_tone_next;
  logic [2:0]  read_available;
  logic        reading_next;
  logic        tone_read_done;
  logic [63:0] read_data;

  // A tone already popped is delivered in full before the flush.
  kdet_reset_handshake #(
    .CLEAR_COUNT      (7),
    .ACKNOWLEDGE_COUNT(15)
  ) u_core_handshake (
    .clk           (clk_core),
    .reset         (core_reset),
    .busy          (reading | fifo_tone_pop),
    .request_in    (smp_handshake_core[0]),
    .acknowledge_in(smp_handshake_core[1]),
    .request       (core_request),
    .acknowledge   (core_acknowledge),
    .run           (core_run),
    .clear         (core_clear)
  );

  assign tone_read_done = reading & (read_word == 4'(LAST_WORD));
  assign reading_next   = (reading & ~tone_read_done) | (fifo_tone_pop & fifo_tone_ready);
  assign read_tone_next = read_tone + 3'(tone_read_done);
  assign read_available = from_gray(write_gray_core) - read_tone_next;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      reading <= 1'b0;
      read_word <= '0;
      fifo_tone_ready <= 1'b0;
    end else begin
      reading <= reading_next;
      fifo_tone_ready <= core_run & ~smp_handshake_core[0] & ~reading_next & (read_available != '0);
      if (reading) begin
        read_word <= tone_read_done ? '0 : read_word + 1'b1;
      end
    end
  end

  // The read pointer is freed after the last word is read, so the write side
  // cannot reuse the region while the tone is being delivered.
  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      read_tone <= '0;
      read_gray <= '0;
    end else if (tone_read_done) begin
      read_tone <= read_tone_next;
      read_gray <= to_gray(read_tone_next);
    end
  end

  kdet_regfile_64x64 u_regfile (
    .write_clk    (clk_smp),
    .write_enable (macro_write),
    .write_address({write_tone[1:0], write_word}),
    .write_data   (write_data),
    .read_clk     (clk_core),
    .read_enable  (reading),
    .read_address ({read_tone[1:0], read_word}),
    .read_data    (read_data)
  );

  // word output, three cycles after the pop
  logic       read_valid;
  logic [3:0] read_valid_word;
  logic [3:0] tone_beats;
  logic       word_clock;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      read_valid <= 1'b0;
      fifo_word_valid <= 1'b0;
      fifo_word_first <= 1'b0;
    end else begin
      read_valid <= reading;
      fifo_word_valid <= read_valid;
      fifo_word_first <= read_valid & (read_valid_word == '0);
    end
  end

  // flush when the read side clears for a sample reset alone
  always_ff @(posedge clk_core) begin
    read_valid_word <= read_word;
    core_cleared <= core_clear;
    fifo_flush <= core_clear & ~core_cleared & ~core_reset & ~core_request;
  end

  kdet_clock_gate u_word_gate (
    .clk      (clk_core),
    .enable   (read_valid),
    .reset    (core_reset),
    .scan_en  (scan_en),
    .gated_clk(word_clock)
  );

  // The stored tag word also holds the beat count of the tone in bits 17:14.
  // Words past the count of a short tone are output as 0.
  always_ff @(posedge word_clock) begin
    if (read_valid_word == '0) begin
      tone_beats <= read_data[17:14];
      fifo_word_data <= {50'd0, read_data[13:0]};
    end else if (read_valid_word <= tone_beats) begin
      fifo_word_data <= read_data;
    end else begin
      fifo_word_data <= '0;
    end
  end

endmodule
