`timescale 1ns/1ps

module codec_model
  import jihlava_tb_pkg::*;
(
  input  logic        clk,
  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [63:0] tx_data,
  input  logic        tx_last,
  input  logic        tx_mode,
  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [63:0] rx_data,
  output logic        rx_last,
  output logic        rx_error,
  input  logic        flush
);

  // SETTINGS
  int latency = 16;                     // clk_core cycles from a codeword's input to its output
  int tx_stall_percent = 0;
  int rx_stall_percent = 0;
  bit always_ready = 1'b0;
  int capacity = 1024;                  // words held before tx_ready falls

  // Injections are keyed by the first user word of a decoded codeword.
  localparam int INJECT_UNCORR = 1;
  localparam int INJECT_CORRUPT = 2;
  int injections [logic [63:0]];

  typedef struct {
    logic [63:0] data;
    bit last;
    bit error;
    bit decoded;
    logic [63:0] key;
    longint ready_cycle;
  } beat_t;
  beat_t outputs [$];
  logic [63:0] inputs [$];
  bit input_mode = 1'b0;

  longint cycle = 0;
  realtime decode_done [logic [63:0]];
  int encoded = 0;
  int decoded = 0;
  int tx_beats = 0;
  int tx_run = 0;
  int tx_run_max = 0;
  bit measure_run = 1'b0;

  int flush_cycles = 0;
  bit flush_seen = 1'b0;
  bit tx_held = 1'b0;
  logic [65:0] tx_last_payload;

  // OUTPUT DRIVE
  // Outputs change a quarter of a clk_core period after the edge, so that no flop of the block, however deep its
  // clock tree, samples them at the edge where they change.
  logic tx_ready_drive;
  logic rx_valid_drive;
  logic [63:0] rx_data_drive;
  logic rx_last_drive;
  logic rx_error_drive;

  initial begin
    tx_ready = 1'b0;
    rx_valid = 1'b0;
    rx_data = '0;
    rx_last = 1'b0;
    rx_error = 1'b0;
    tx_last_payload = '0;
    tx_ready_drive = tx_ready;
    rx_valid_drive = rx_valid;
    rx_data_drive = rx_data;
    rx_last_drive = rx_last;
    rx_error_drive = rx_error;
  end

  function automatic void fail(string text);
    jihlava_nfc_tb.fail({"codec: ", text});
  endfunction

  function automatic int held();
    return outputs.size() + inputs.size();
  endfunction

  function automatic void inject(logic [63:0] key, int kind);
    if (injections.exists(key)) injections[key] = injections[key] | kind;
    else injections[key] = kind;
  endfunction

  function automatic void push_output(logic [63:0] data, bit last, bit error, bit decoded_word, logic [63:0] key);
    beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.error = error;
    beat.decoded = decoded_word;
    beat.key = key;
    beat.ready_cycle = cycle + longint'(latency);
    outputs.push_back(beat);
  endfunction

  function automatic void finish_encode();
    logic [31:0] crc;
    logic [63:0] parity [PARITY_WORDS];
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < USER_WORDS; index++) crc = crc32_word(crc, inputs[index]);
    crc = ~crc;
    if (inputs[USER_WORDS] != {32'd0, crc})
      fail($sformatf("CRC word %h from the framer, expected %h", inputs[USER_WORDS], {32'd0, crc}));
    for (int index = 0; index < PARITY_WORDS; index++) parity[index] = parity_offset(index);
    for (int index = 0; index <= USER_WORDS; index++) begin
      parity[index % PARITY_WORDS] ^= parity_term(inputs[index], index);
    end
    for (int index = 0; index < PARITY_WORDS; index++) begin
      push_output(parity[index], index == PARITY_WORDS - 1, 1'b0, 1'b0, '0);
    end
    encoded++;
  endfunction

  function automatic void finish_decode();
    logic [63:0] parity [PARITY_WORDS];
    int kind;
    logic [63:0] word;
    for (int index = 0; index < PARITY_WORDS; index++) parity[index] = parity_offset(index);
    for (int index = 0; index <= USER_WORDS; index++) begin
      parity[index % PARITY_WORDS] ^= parity_term(inputs[index], index);
    end
    for (int index = 0; index < PARITY_WORDS; index++) begin
      if (parity[index] != inputs[USER_WORDS + 1 + index]) begin
        fail($sformatf("decode input with user word 0 %h fails parity at word %0d", inputs[0],
                       USER_WORDS + 1 + index));
        return;
      end
    end
    kind = injections.exists(inputs[0]) ? injections[inputs[0]] : 0;
    for (int index = 0; index <= USER_WORDS; index++) begin
      word = inputs[index];
      if (index == 5 && (kind & INJECT_CORRUPT) != 0) word[0] = ~word[0];
      push_output(word, index == USER_WORDS, index == USER_WORDS && (kind & INJECT_UNCORR) != 0, 1'b1, inputs[0]);
    end
    decoded++;
  endfunction

  function automatic void accept_word();
    int expected;
    if (inputs.size() == 0) input_mode = tx_mode;
    else if (tx_mode != input_mode) fail($sformatf("codec_tx_mode changed inside a codeword at word %0d", inputs.size()));
    inputs.push_back(tx_data);
    expected = input_mode ? CW_WORDS : USER_WORDS + 1;
    if (tx_last != (inputs.size() == expected)) begin
      fail($sformatf("codec_tx_last %0d on word %0d of a %s codeword", tx_last, inputs.size() - 1,
                     input_mode ? "decode" : "encode"));
      return;
    end
    if (!input_mode) push_output(tx_data, 1'b0, 1'b0, 1'b0, '0);
    if (tx_last) begin
      if (input_mode) finish_decode();
      else finish_encode();
      inputs.delete();
    end
  endfunction

  always @(posedge clk) begin
    bit taken;
    cycle <= cycle + 1;

    // Nothing is judged before the power-up resets have acted.
    if (flush || !jihlava_nfc_tb.model_check) begin
      if (jihlava_nfc_tb.model_check && (tx_valid || rx_ready))
        fail("codec_tx_valid or codec_rx_ready high while codec_flush is high");
      inputs.delete();
      outputs.delete();
      rx_valid_drive <= 1'b0;
      tx_ready_drive <= 1'b0;
      tx_held <= 1'b0;
      tx_run <= 0;
      flush_cycles <= flush_cycles + 1;
      flush_seen <= jihlava_nfc_tb.model_check;
    end else begin
      if (flush_seen) begin
        if (flush_cycles < 8) fail($sformatf("codec_flush high for %0d clk_core cycles, under 8", flush_cycles));
      end
      flush_cycles <= 0;
      flush_seen <= 1'b0;

      // transmit stream of the block
      if (tx_held && (!tx_valid || tx_last_payload != {tx_data, tx_last, tx_mode}))
        fail("codec_tx payload or valid changed before ready");
      tx_held <= tx_valid && !tx_ready;
      tx_last_payload <= {tx_data, tx_last, tx_mode};
      if (tx_valid && tx_ready) begin
        tx_beats <= tx_beats + 1;
        if (measure_run) begin
          tx_run <= tx_run + 1;
          if (tx_run + 1 > tx_run_max) tx_run_max <= tx_run + 1;
        end
        accept_word();
      end else begin
        tx_run <= 0;
      end
      tx_ready_drive <= always_ready ||
                  (held() < capacity && (tx_stall_percent == 0 || $urandom_range(0, 99) >= tx_stall_percent));

      // receive stream of the block
      taken = rx_valid && rx_ready;
      if (taken) begin
        if (outputs[0].decoded && outputs[0].last) decode_done[outputs[0].key] = $realtime;
        outputs.pop_front();
      end
      if (!rx_valid || taken) begin
        if (outputs.size() > 0 && outputs[0].ready_cycle <= cycle &&
            (rx_stall_percent == 0 || $urandom_range(0, 99) >= rx_stall_percent)) begin
          rx_valid_drive <= 1'b1;
          rx_data_drive <= outputs[0].data;
          rx_last_drive <= outputs[0].last;
          rx_error_drive <= outputs[0].error;
        end else begin
          rx_valid_drive <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    #(jihlava_nfc_tb.drive_delay);
    tx_ready = tx_ready_drive;
    rx_valid = rx_valid_drive;
    rx_data = rx_data_drive;
    rx_last = rx_last_drive;
    rx_error = rx_error_drive;
  end

endmodule
