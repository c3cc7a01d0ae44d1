// Reference model of zsr_chip in link order, and the output frame checker
package zsr_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PAGE_COUNTERS = 4096;
  localparam int PAGE_WORDS = 256;
  localparam int GROUP_COUNTERS = 16;
  localparam int OUTPUT_PAGE_ENTRIES = 2048;
  localparam int CONT_MIN_ENTRIES = 1800;

  // CRC-16/CCITT-FALSE, most significant bit first
  function automatic logic [15:0] crc16_bits(logic [15:0] crc, logic [15:0] data, int bits);
    logic feedback;
    for (int i = bits - 1; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16_word(logic [15:0] crc, logic [15:0] word);
    return crc16_bits(crc, word, 16);
  endfunction

  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] data);
    return crc16_bits(crc, {8'h00, data}, 8);
  endfunction

  // One entry of a frame, short or long form
  function automatic void code_entry(ref logic [15:0] words[$], input int run, input logic [11:0] value,
                                     input bit long_form);
    logic [11:0] run_bits;
    run_bits = run[11:0];
    if (!long_form && run <= 7) begin
      words.push_back({1'b0, run_bits[2:0], value});
    end else begin
      words.push_back({4'b1000, run_bits});
      words.push_back({4'h0, value});
    end
  endfunction

  class zsr_page;
    int epoch;
    int link_order;
    logic [7:0] frame_number;
    logic [7:0] page_index;
    bit last_page;
    bit overrun;
    logic [11:0] threshold;
    bit send_empty;
    bit long_form;
    logic [11:0] counters[PAGE_COUNTERS];
    int hit_address[$];
    logic [11:0] hit_value[$];
    int split_groups;
    bit last_word_split;
    int most_group_hits;
    bit cont_split;

    function void analyse();
      int hits;
      int address;
      hit_address.delete();
      hit_value.delete();
      split_groups = 0;
      last_word_split = 0;
      most_group_hits = 0;
      for (int word = 0; word < PAGE_WORDS; word++) begin
        hits = 0;
        for (int k = 0; k < GROUP_COUNTERS; k++) begin
          address = word * GROUP_COUNTERS + k;
          if (counters[address] > threshold) begin
            hit_address.push_back(address);
            hit_value.push_back(counters[address]);
            hits++;
          end
        end
        if (hits > most_group_hits)
          most_group_hits = hits;
        if (hits > GROUP_COUNTERS / 2) begin
          split_groups++;
          if (word == PAGE_WORDS - 1)
            last_word_split = 1;
        end
      end
    endfunction

    function bit sparse();
      return most_group_hits <= GROUP_COUNTERS / 2;
    endfunction

    function int hits();
      return hit_address.size();
    endfunction

    // Frame words for entries first .. first+count-1; word 3 and the CRC are left zero
    function void build_frame(ref logic [15:0] words[$], input int first, input int count, input bit cont,
                              input bit overrun_flag);
      int previous;
      int run;
      logic [11:0] count_bits;
      words.delete();
      count_bits = count[11:0];
      words.push_back({frame_number, page_index});
      words.push_back({cont, last_page && !cont, overrun_flag, long_form, count_bits});
      words.push_back({4'h0, threshold});
      words.push_back(16'h0000);
      previous = -1;
      for (int i = first; i < first + count; i++) begin
        run = hit_address[i] - previous - 1;
        code_entry(words, run, hit_value[i], long_form);
        previous = hit_address[i];
      end
      words.push_back(16'h0000);
    endfunction

    function string name();
      return $sformatf("frame %0d page %0d (link page %0d, threshold %0d, %0d hits)", frame_number, page_index,
                       link_order, threshold, hit_address.size());
    endfunction
  endclass

  // Link-order model of the register bank and the page writer
  class zsr_model;
    logic [11:0] threshold;
    logic [7:0] frame_pages;
    bit send_empty;
    bit long_form;

    bit trained;
    int epoch;
    int frame_count;
    bit in_frame;
    logic [7:0] frame_number;
    int pages_in_frame;
    int page_index;
    int address;
    bit overrun_pending;
    int link_pages;
    zsr_page filling;
    zsr_page expected[$];
    int dropped_words;
    int pages_without_frame;
    bit cont_split_next;

    function new();
      chip_reset();
      epoch = 0;
    endfunction

    function void chip_reset();
      threshold = 12'd0;
      frame_pages = 8'd1;
      send_empty = 1'b1;
      long_form = 1'b0;
      link_reset();
      core_reset();
    endfunction

    function void link_reset();
      trained = 0;
      in_frame = 0;
    endfunction

    function void core_reset();
      epoch++;
      frame_count = 0;
      in_frame = 0;
      overrun_pending = 0;
    endfunction

    function void train();
      trained = 1;
    endfunction

    function void config_write(logic [3:0] target, logic [15:0] value);
      if (!trained)
        return;
      case (target)
        4'd0: threshold = value[11:0];
        4'd1: frame_pages = value[7:0];
        4'd2: begin
          send_empty = value[0];
          long_form = value[1];
        end
        4'd3: begin
          if (value[0])
            link_reset();
          if (value[1])
            core_reset();
        end
        default: ;
      endcase
    endfunction

    function void frame_start();
      if (!trained)
        return;
      frame_number = frame_count[7:0];
      frame_count++;
      pages_in_frame = (frame_pages == 8'd0) ? 256 : int'(frame_pages);
      page_index = 0;
      address = 0;
      in_frame = 1;
    endfunction

    function void data_word(logic [23:0] word);
      if (!trained)
        return;
      if (!in_frame) begin
        dropped_words++;
        return;
      end
      put_counter(word[11:0]);
      put_counter(word[23:12]);
    endfunction

    // Words that the chip has no room for; the bench only does this on purpose
    function void lost_word();
      overrun_pending = 1;
    endfunction

    // A whole page that found no free input page: it still takes its page index
    function void lost_page();
      if (!trained || !in_frame || address != 0)
        return;
      overrun_pending = 1;
      link_pages++;
      page_index++;
      if (page_index == pages_in_frame)
        in_frame = 0;
    endfunction

    function void put_counter(logic [11:0] value);
      if (address == 0) begin
        filling = new();
        filling.epoch = epoch;
        filling.link_order = link_pages;
        filling.frame_number = frame_number;
        filling.page_index = page_index[7:0];
        filling.last_page = (page_index == pages_in_frame - 1);
        filling.overrun = overrun_pending;
        filling.threshold = threshold;
        filling.send_empty = send_empty;
        filling.long_form = long_form;
        filling.cont_split = cont_split_next;
        overrun_pending = 0;
        cont_split_next = 0;
      end
      filling.counters[address] = value;
      address++;
      if (address == PAGE_COUNTERS) begin
        filling.analyse();
        link_pages++;
        if (filling.hits() != 0 || filling.send_empty)
          expected.push_back(filling);
        else
          pages_without_frame++;
        address = 0;
        page_index++;
        if (page_index == pages_in_frame)
          in_frame = 0;
      end
    endfunction
  endclass

  // Parses the output word stream into frames and checks each against the model
  class zsr_frame_checker;
    zsr_model model;
    int scan_width;
    int errors;
    int frames;
    int words;
    int entries;
    int cont_frames;
    int empty_frames;
    int sparse_cycles_most;
    int dense_cycles_most;
    int dense_frames;
    bit overrun_armed;
    bit overrun_early;
    int truncated_frames;
    int skipped_pages;

    zsr_page page;
    int part;
    int first_count;
    logic [15:0] expect_words[$];
    logic [15:0] got_words[$];
    int frame_length;
    logic [15:0] crc;

    function new(zsr_model model_handle, int width);
      model = model_handle;
      scan_width = width;
      frame_length = 0;
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL %s at %0.3f ns", message, $realtime);
      $error("%s", message);
    endfunction

    function bit busy();
      return got_words.size() != 0 || part != 0;
    endfunction

    function bit in_frame();
      return got_words.size() != 0;
    endfunction

    function int pending();
      return model.expected.size();
    endfunction

    // Words dropped by the chip for want of room
    function void arm_overrun();
      overrun_armed = 1;
    endfunction

    // A core or chip reset is complete: the frame in progress and pages of older epochs are gone
    function void reset_done();
      if (got_words.size() != 0)
        truncated_frames++;
      got_words.delete();
      expect_words.delete();
      part = 0;
      while (model.expected.size() != 0 && model.expected[0].epoch != model.epoch) begin
        void'(model.expected.pop_front());
        skipped_pages++;
      end
      overrun_armed = 0;
      overrun_early = 0;
    endfunction

    function void push_word(logic [15:0] word);
      int index;
      words++;
      index = got_words.size();
      got_words.push_back(word);
      if (index == 0) begin
        if (part == 0) begin
          if (model.expected.size() == 0) begin
            fail($sformatf("unexpected output word %h with no page pending", word));
            got_words.delete();
            return;
          end
          page = model.expected[0];
        end
        crc = 16'hFFFF;
      end
      crc = crc16_word(crc, word);
      if (index == 1)
        open_frame(word);
      else if (index == 3)
        check_scan_cycles(word);
      else if (index > 0 && index < frame_length - 1 && word !== expect_words[index])
        fail($sformatf("%s part %0d word %0d is %h, expected %h", page.name(), part, index, word,
                       expect_words[index]));
      else if (index == 0 && word !== {page.frame_number, page.page_index})
        fail($sformatf("%s word 0 is %h, expected %h", page.name(), word, {page.frame_number,
                       page.page_index}));
      if (index > 1 && index == frame_length - 1) begin
        if (crc !== 16'h0000)
          fail($sformatf("%s part %0d CRC word %h is wrong", page.name(), part, word));
        close_frame();
      end
    endfunction

    // Word 1 fixes the split of the page between frames
    function void open_frame(logic [15:0] word);
      bit cont;
      bit overrun_flag;
      int count;
      int remaining;
      int total;
      cont = word[15];
      overrun_flag = word[13];
      count = word[11:0];
      total = page.hits();
      remaining = (part == 0) ? total : total - first_count;
      if (part == 1) begin
        if (cont)
          fail($sformatf("%s second frame has CONT", page.name()));
        cont = 0;
        count = remaining;
      end else if (page.cont_split && !cont) begin
        fail($sformatf("%s part 0 has no CONT", page.name()));
        count = total;
      end else if (cont) begin
        if (page.cont_split && count != total)
          fail($sformatf("%s CONT frame holds %0d of %0d hits, expected all of them", page.name(), count, total));
        if (total <= CONT_MIN_ENTRIES)
          fail($sformatf("%s has CONT with only %0d hits", page.name(), total));
        if (count < CONT_MIN_ENTRIES || count > OUTPUT_PAGE_ENTRIES || count > total) begin
          fail($sformatf("%s CONT frame holds %0d of %0d hits", page.name(), count, total));
          count = (total > OUTPUT_PAGE_ENTRIES) ? OUTPUT_PAGE_ENTRIES : total;
        end
      end else begin
        if (total > OUTPUT_PAGE_ENTRIES)
          fail($sformatf("%s has %0d hits but no CONT", page.name(), total));
        count = total;
      end

      if (overrun_flag) begin
        if (!overrun_armed)
          fail($sformatf("%s part %0d has OVERRUN without a drop", page.name(), part));
        overrun_armed = 0;
        overrun_early = !(page.overrun && part == 0);
      end else if (page.overrun && part == 0) begin
        if (!overrun_early)
          fail($sformatf("%s lacks OVERRUN after a drop", page.name()));
        overrun_early = 0;
      end

      page.build_frame(expect_words, (part == 0) ? 0 : first_count, count, cont, overrun_flag);
      frame_length = expect_words.size();
      if (part == 0)
        first_count = count;
      if (word !== expect_words[1])
        fail($sformatf("%s part %0d word 1 is %h, expected %h", page.name(), part, word, expect_words[1]));
    endfunction

    // Word 3 counts core cycles from the first to the last read
    function void check_scan_cycles(logic [15:0] word);
      int base;
      int low;
      int high;
      int first_word;
      int last_word;
      bit cont;
      base = PAGE_COUNTERS / scan_width;
      cont = expect_words[1][15] || part == 1;
      if (!cont) begin
        low = base;
        if (scan_width == GROUP_COUNTERS)
          low = base + 2 * (page.split_groups - page.last_word_split);
        high = low;
        // a page this full may pause for room without closing early
        if (page.hits() > CONT_MIN_ENTRIES)
          high = 65535;
        if (word < low || word > high)
          fail($sformatf("%s scan cycles %0d, expected %0d to %0d", page.name(), word, low, high));
        if (page.sparse() && word > sparse_cycles_most)
          sparse_cycles_most = word;
        if (!page.sparse()) begin
          dense_frames++;
          if (word > dense_cycles_most)
            dense_cycles_most = word;
        end
      end else begin
        low = 1;
        if (part == 0 && first_count > 0) begin
          last_word = page.hit_address[first_count - 1] / GROUP_COUNTERS;
          low = (last_word + 1) * GROUP_COUNTERS / scan_width - 1;
        end
        if (part == 1 && first_count < page.hits()) begin
          first_word = page.hit_address[first_count] / GROUP_COUNTERS;
          low = (PAGE_WORDS - first_word) * GROUP_COUNTERS / scan_width - 1;
        end
        if (word < low)
          fail($sformatf("%s part %0d scan cycles %0d, expected at least %0d", page.name(), part, word, low));
      end
    endfunction

    function void close_frame();
      frames++;
      entries += expect_words[1][11:0];
      if (expect_words[1][11:0] == 0)
        empty_frames++;
      got_words.delete();
      if (expect_words[1][15]) begin
        cont_frames++;
        part = 1;
      end else begin
        part = 0;
        void'(model.expected.pop_front());
      end
      expect_words.delete();
      frame_length = 0;
    endfunction

    // Called at the end of a run, with the output drained
    function void final_check();
      if (got_words.size() != 0 || part != 0)
        fail($sformatf("frame left incomplete after %0d words", got_words.size()));
      if (model.expected.size() != 0)
        fail($sformatf("%0d pages never sent, first %s", model.expected.size(), model.expected[0].name()));
      if (overrun_armed || overrun_early)
        fail("a drop was never reported by OVERRUN");
    endfunction
  endclass

endpackage
