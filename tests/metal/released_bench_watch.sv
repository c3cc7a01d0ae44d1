`timescale 1ns/1ps

// Bound into release 1.2's chip bench: judges its first failure against the chip's revision
module released_bench_revision_watch;
  import zsr_model_pkg::*;

  int revision = 1;
  bit judged = 0;
  bit collecting = 0;
  string frame_name;
  int frame_length;
  int errors_at_failure;
  int errors_before = 0;
  int truncated_at_failure;
  logic [15:0] base_words[$];
  logic [15:0] sent_words[$];

  initial
    void'($value$plusargs("watch_revision=%d", revision));

  function automatic logic [15:0] frame_crc(logic [15:0] words[$]);
    logic [15:0] crc = 16'hFFFF;
    for (int i = 0; i < words.size() - 1; i++)
      crc = crc16_word(crc, words[i]);
    return crc;
  endfunction

  function automatic void report(string reason);
    if (reason == "")
      $display("RELEASED BENCH REVISION MISMATCH: the chip sent revision %0d in word 2 and the CRC of the words as sent, %s",
               revision, "release 1.2's bench expected revision 0");
    else
      $display("RELEASED BENCH OTHER MISMATCH: %s", reason);
    $finish;
  endfunction

  // Revision 0 would send the bench's own frame with the scan cycles word as sent, which the
  // bench has already accepted, and the CRC of those words.
  function automatic void verdict();
    logic [15:0] sent_crc;
    logic [15:0] base_crc;
    string differing = "";
    string reason = "";
    bit others = 0;
    int last;
    last = frame_length - 1;
    base_words[3] = sent_words[3];
    base_crc = frame_crc(base_words);
    base_words[last] = base_crc;
    sent_crc = frame_crc(sent_words);
    for (int i = 0; i < frame_length; i++)
      if (sent_words[i] !== base_words[i]) begin
        differing = {differing, $sformatf(" %0d", i)};
        if (i != 2 && i != last)
          others = 1;
      end
    $display("released bench watch: %s: %0d words, word 2 %h where revision 0 gives %h", frame_name, frame_length,
             sent_words[2], base_words[2]);
    $display("released bench watch: CRC word %h, CRC of the words as sent %h, revision 0 gives %h",
             sent_words[last], sent_crc, base_crc);
    $display("released bench watch: words that differ from revision 0:%s", differing);
    if (others)
      reason = "words other than word 2 and the CRC differ from revision 0";
    else if (sent_words[2][11:0] !== base_words[2][11:0] || base_words[2][15:12] !== 4'd0)
      reason = "word 2 differs outside bits [15:12]";
    else if (sent_words[2][15:12] !== 4'(revision))
      reason = $sformatf("word 2 shows revision %0d, expected %0d", sent_words[2][15:12], revision);
    else if (sent_words[last] !== sent_crc)
      reason = "the CRC word is not the CRC of the words as sent";
    else if (zsr_chip_tb.frame_check.errors != errors_at_failure)
      reason = $sformatf("the bench found %0d more errors in the rest of the frame",
                         zsr_chip_tb.frame_check.errors - errors_at_failure);
    report(reason);
  endfunction

  // A frame cut off by a reset is judged on the words it sent, without its CRC, and the
  // watch then waits for the next frame that the bench rejects.
  function automatic void cut_off();
    string reason = "";
    bit differs;
    for (int i = 0; i < sent_words.size() && reason == ""; i++) begin
      if (i == 2)
        differs = sent_words[2] !== {4'(revision), base_words[2][11:0]} || base_words[2][15:12] !== 4'd0;
      else
        differs = i != 3 && sent_words[i] !== base_words[i];
      if (differs)
        reason = $sformatf("word %0d of a frame cut off by a reset differs from revision 0", i);
    end
    $display("released bench watch: %s cut off by a reset after %0d of %0d words", frame_name, sent_words.size(),
             frame_length);
    if (reason != "") begin
      report(reason);
    end else begin
      collecting = 0;
      judged = 0;
      errors_before = zsr_chip_tb.frame_check.errors;
    end
  endfunction

  always @(posedge zsr_chip_tb.out_clk) begin
    #0.01;
    if (collecting && zsr_chip_tb.frame_check.truncated_frames != truncated_at_failure) begin
      cut_off();
    end else if (collecting && zsr_chip_tb.held_valid === 1'b1) begin
      sent_words.push_back(zsr_chip_tb.held_data);
      if (sent_words.size() == frame_length)
        verdict();
    end else if (!judged && zsr_chip_tb.frame_check.errors != errors_before) begin
      judged = 1;
      errors_at_failure = zsr_chip_tb.frame_check.errors;
      truncated_at_failure = zsr_chip_tb.frame_check.truncated_frames;
      frame_length = zsr_chip_tb.frame_check.frame_length;
      base_words = zsr_chip_tb.frame_check.expect_words;
      sent_words = zsr_chip_tb.frame_check.got_words;
      // the first failure must be word 2 of a frame and nothing else
      if (zsr_chip_tb.held_valid !== 1'b1 || sent_words.size() != 3 || errors_at_failure != errors_before + 1)
        report($sformatf("the first failure is not at word 2 of a frame alone (%0d words, %0d errors)",
                         sent_words.size(), errors_at_failure - errors_before));
      else begin
        frame_name = $sformatf("%s part %0d", zsr_chip_tb.frame_check.page.name(), zsr_chip_tb.frame_check.part);
        collecting = 1;
      end
    end
  end

endmodule

bind zsr_chip_tb released_bench_revision_watch u_released_bench_revision_watch ();
