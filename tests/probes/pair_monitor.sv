// Probe of each chain's pairs against its feedback pins and reference samples, bound to iqc_chain by make grade-fifo-fill.
module pair_monitor (
  input logic        core_clk,
  input logic        fb_clk,
  input logic        core_rst,
  input logic        fb_reset,
  input logic [63:0] fb_data,
  input logic [1:0]  fb_valid,
  input logic        packed_valid,
  input logic [63:0] packed_word,
  input logic        fifo_write,
  input logic [6:0]  fifo_wptr,
  input logic        fifo_read,
  input logic [6:0]  fifo_rptr,
  input logic        fifo_core_clear,
  input logic        drain,
  input logic        word_valid,
  input logic [63:0] word,
  input logic        collect_busy,
  input logic        capture_busy,
  input logic        take,
  input logic        low_ok,
  input logic [12:0] word_m,
  input logic [7:0]  spacing,
  input logic [8:0]  delay,
  input logic [3:0]  lag,
  input logic [31:0] ref_index,
  input logic [15:0] ref_i,
  input logic [15:0] ref_q,
  input logic        ref_valid,
  input logic [31:0] swap_index,
  input logic        pair_valid,
  input logic [31:0] pair_x,
  input logic [31:0] pair_z
);
  longint words_checked = 0;
  longint pairs_checked = 0;
  longint consecutive_checked = 0;             // pairs taken in the cycle after another take
  longint errors = 0;
  bit     fb_started = 1'b0;
  bit     core_started = 1'b0;
  string  where;

  // PINS TO THE FIFO
  logic [31:0] pin_samples [$];                // valid samples not yet packed, oldest first
  logic [63:0] fifo_word [128];                // by write pointer
  longint      fifo_sequence [128];
  longint      written = 0;

  // FIFO TO THE PAIRING UNIT
  logic [6:0]  reads [$];                      // read pointers whose words are on their way
  longint      last_sequence;
  bit          first_word;
  logic [31:0] drained [4097];                 // feedback sample m of the running capture
  int          next_m;

  // REFERENCE AND TAKES
  logic [31:0] reference [4096];               // x_n by n modulo 4096
  logic [31:0] n0;
  int          takes_m [$];
  bit          takes_after [$];
  bit          took_last;
  int          last_m;

  function automatic void error(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.3f ns, %s: %s", $realtime, where, message);
  endfunction

  initial where = $sformatf("%m");

  // PACKER AND FIFO WRITES
  // A word made at one edge holds the two oldest samples taken at earlier edges, and a reset
  // loses the samples in the input register and the packer.
  always @(posedge fb_clk) begin
    if (fb_started && packed_valid === 1'b1) begin
      if (pin_samples.size() < 2) begin
        error($sformatf("feedback word 0x%016h without two samples at the pins", packed_word));
      end else begin
        if (packed_word !== {pin_samples[1], pin_samples[0]}) begin
          error($sformatf("feedback word 0x%016h, the pins gave 0x%08h then 0x%08h", packed_word, pin_samples[0], pin_samples[1]));
        end
        void'(pin_samples.pop_front());
        void'(pin_samples.pop_front());
      end
    end
    if (fb_started && fifo_write === 1'b1) begin
      fifo_word[fifo_wptr] = packed_word;
      fifo_sequence[fifo_wptr] = written;
      written++;
    end
    if (fb_reset === 1'b1) begin
      fb_started = 1'b1;
      pin_samples.delete();
    end else if (fb_started) begin
      if (fb_valid[0] === 1'b1) pin_samples.push_back(fb_data[31:0]);
      if (fb_valid[1] === 1'b1) pin_samples.push_back(fb_data[63:32]);
    end
  end

  always @(posedge core_clk) begin
    logic [31:0] r;
    logic [31:0] x;
    bit found;
    if (core_rst === 1'b1) core_started = 1'b1;
    reference[ref_index[11:0]] = ref_valid === 1'b1 ? {ref_q, ref_i} : 32'b0;

    // NUMBERING FROM THE FLUSH
    if (core_rst === 1'b1 || (collect_busy === 1'b1 && capture_busy !== 1'b1)) begin
      n0 = ref_index;
      next_m = 0;
      first_word = 1'b1;
      takes_m.delete();
      takes_after.delete();
      took_last = 1'b0;
      last_m = -1;
    end

    // DRAINED WORDS
    // Within a capture the words are those written to the FIFO, in order and without a gap.
    if (core_started && word_valid === 1'b1 && drain === 1'b1) begin
      if (reads.size() == 0) begin
        error("a word reached the pairing unit without a FIFO read");
      end else begin
        if (word !== fifo_word[reads[0]]) error($sformatf("word 0x%016h drained, 0x%016h written", word, fifo_word[reads[0]]));
        if (!first_word && fifo_sequence[reads[0]] != last_sequence + 1) begin
          error($sformatf("FIFO word %0d drained after word %0d in one capture", fifo_sequence[reads[0]], last_sequence));
        end
        last_sequence = fifo_sequence[reads[0]];
        first_word = 1'b0;
        words_checked++;
        void'(reads.pop_front());
      end
      if (next_m != int'(word_m)) error($sformatf("word of sample %0d numbered %0d", next_m, word_m));
      if (next_m < 4095) begin
        drained[next_m] = word[31:0];
        drained[next_m + 1] = word[63:32];
      end
      next_m += 2;
    end
    if (fifo_core_clear === 1'b1 || drain !== 1'b1) reads.delete();
    else if (fifo_read === 1'b1) reads.push_back(fifo_rptr);

    // TAKES
    if (core_started && take === 1'b1) begin
      takes_m.push_back(low_ok === 1'b1 ? int'(word_m) : int'(word_m) + 1);
      takes_after.push_back(took_last);
      if (last_m >= 0 && takes_m[$] - last_m < int'(spacing)) error($sformatf("samples %0d and %0d taken at PAIR_SPACING %0d", last_m, takes_m[$], spacing));
      last_m = takes_m[$];
    end
    took_last = take === 1'b1;

    // PAIRS
    // A pair is that of the oldest take not yet handed over, and the takes before it were
    // dropped. A pair whose reference is zero is dropped by the bins, and is only matched.
    if (core_started && pair_valid === 1'b1) begin
      found = 1'b0;
      while (!found && takes_m.size() > 0) begin
        r = n0 + 32'(takes_m[0]) - 32'(delay) - 32'(signed'(lag));
        x = reference[r[11:0]];
        if (pair_z === drained[takes_m[0]] && pair_x === x) begin
          found = 1'b1;
          if (x != 32'b0) begin
            if (signed'(r - swap_index) < 0) error($sformatf("pair of sample %0d with reference %0d before SWAP_INDEX %0d", takes_m[0], r, swap_index));
            pairs_checked++;
            if (takes_after[0]) consecutive_checked++;
          end
        end
        void'(takes_m.pop_front());
        void'(takes_after.pop_front());
      end
      if (!found) error($sformatf("pair {z 0x%08h, x 0x%08h} matches no sample taken in the capture", pair_z, pair_x));
    end
  end

  final $display("PAIR_CHECK %m words %0d pairs %0d consecutive %0d errors %0d", words_checked, pairs_checked, consecutive_checked, errors);
endmodule

bind iqc_chain pair_monitor u_pair_monitor (
  .core_clk        (core_clk),
  .fb_clk          (fb_clk),
  .core_rst        (capture_reset),
  .fb_reset        (fb_side_reset),
  .fb_data         (fb_data),
  .fb_valid        (fb_valid),
  .packed_valid    (packed_valid),
  .packed_word     (packed_word),
  .fifo_write      (u_fb_fifo.write),
  .fifo_wptr       (u_fb_fifo.wptr),
  .fifo_read       (u_fb_fifo.read),
  .fifo_rptr       (u_fb_fifo.rptr),
  .fifo_core_clear (u_fb_fifo.core_clear),
  .drain           (drain),
  .word_valid      (fb_word_valid),
  .word            (fb_word),
  .collect_busy    (collect_busy),
  .capture_busy    (capture_busy),
  .take            (u_pair.take),
  .low_ok          (u_pair.low_ok),
  .word_m          (u_pair.word_m),
  .spacing         (u_pair.spacing),
  .delay           (u_pair.delay),
  .lag             (lag),
  .ref_index       (ref_index),
  .ref_i           (ref_i),
  .ref_q           (ref_q),
  .ref_valid       (ref_valid),
  .swap_index      (swap_index),
  .pair_valid      (pair_valid),
  .pair_x          (pair_x),
  .pair_z          (pair_z)
);
