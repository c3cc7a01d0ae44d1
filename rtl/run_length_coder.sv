// Takes the closed output pages in turn and sends each as one frame of 16-bit words at
// half the core clock: four header words, the entries coded as run lengths and a CRC-16.
// The entry loader reads one line at a time and fetches the next line when the last
// entry of the current one is taken, while the word producer keeps one word ready ahead
// of the output register. The output register loads only at the out_clk rising phase and
// only while the synchronized host_ready is high.
module run_length_coder
  import zsr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  output logic                      clock_enable,
  input  logic [1:0]                page_closed,
  input  logic [1:0][11:0]          page_entries,
  input  logic [1:0]                page_cont,
  input  logic [1:0][15:0]          page_scan_cycles,
  input  page_record_t [1:0]        page_record,
  output logic [1:0]                page_release,
  output logic                      read,
  output logic                      read_select,
  output logic [7:0]                read_address,
  input  logic [1:0][LINE_BITS-1:0] read_data,
  input  logic                      host_ready,
  input  logic                      out_phase,
  output logic                      out_valid,
  output logic [15:0]               out_data
);

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    ENTRIES,
    CHECKSUM,
    FINISH
  } state_t;

  function automatic logic [15:0] crc_step(logic [15:0] crc, logic [15:0] data);
    logic [15:0] value;
    logic        feedback;
    value = crc;
    for (int i = 15; i >= 0; i--) begin
      feedback = value[15] ^ data[i];
      value = {value[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return value;
  endfunction

  state_t       state;
  logic         page;
  logic [1:0]   header_index;
  logic         after_cont;
  logic         overrun_pending;
  logic         frame_overrun;
  logic [15:0]  crc;

  logic [15:0]  next_word;
  logic         next_valid;

  logic         fetch_pending;
  logic         line_valid;
  logic [11:0]  entry_index;
  logic [1:0][LINE_ENTRIES-1:0] entry_select;
  logic [11:0]  previous_address;
  logic         entry_valid;
  logic         entry_long;
  logic         entry_half;
  logic [11:0]  entry_run;
  logic [11:0]  entry_count;

  // current page
  logic [11:0]  entries;
  logic         cont;
  page_record_t record;
  logic         start;
  logic         skip;

  assign entries = page_entries[page];
  assign cont = page_cont[page];
  assign record = page_record[page];
  assign start = state == IDLE && page_closed[page];
  assign skip = entries == 12'd0 && !record.send_empty && !cont && !after_cont;

  // word producer
  logic        consume;
  logic        have_word;
  logic        produce;
  logic [15:0] word;
  logic        entry_free;

  assign consume = out_phase && host_ready && next_valid;

  always_comb begin
    have_word = 1'b0;
    word = crc;
    case (state)
      HEADER: begin
        have_word = 1'b1;
        case (header_index)
          2'd0: word = {record.frame_number, record.page_index};
          2'd1: word = {cont, record.last_page && !cont, frame_overrun, record.long_form, entries};
          2'd2: word = {4'd0, record.threshold};
          default: word = page_scan_cycles[page];
        endcase
      end
      ENTRIES: begin
        have_word = entry_valid;
        if (!entry_long) begin
          word = {1'b0, entry_run[2:0], entry_count};
        end else if (!entry_half) begin
          word = {4'b1000, entry_run};
        end else begin
          word = {4'b0000, entry_count};
        end
      end
      CHECKSUM: begin
        have_word = 1'b1;
      end
      default: begin
        have_word = 1'b0;
      end
    endcase
  end

  assign produce = have_word && (!next_valid || consume);
  assign entry_free = state == ENTRIES && produce && (!entry_long || entry_half);

  // entry loader
  logic [ENTRY_BITS-1:0] line_entry;
  logic [11:0]           entry_address;
  logic [6:0]            run_low;
  logic [5:0]            run_high;
  logic [11:0]           run;
  logic                  load_entry;
  logic                  more_entries;

  // The entry is picked by a one-hot register that follows the page and the low bits
  // of entry_index, as decoding them would hold up the run length behind it.
  always_comb begin
    line_entry = '0;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < LINE_ENTRIES; k++) begin
        line_entry = line_entry | ({ENTRY_BITS{entry_select[p][k]}} & read_data[p][ENTRY_BITS*k +: ENTRY_BITS]);
      end
    end
  end

  assign entry_address = line_entry[23:12];

  // run length, with the upper half summed for both carries and picked by the lower
  assign run_low = {1'b0, entry_address[5:0]} + {1'b0, ~previous_address[5:0]};
  assign run_high = run_low[6] ? entry_address[11:6] + ~previous_address[11:6] + 6'd1 : entry_address[11:6] + ~previous_address[11:6];
  assign run = {run_high, run_low[5:0]};

  assign more_entries = entry_index != entries;
  assign load_entry = (state == HEADER || state == ENTRIES) && line_valid && more_entries
                      && (!entry_valid || entry_free);

  // frame sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      page <= 1'b0;
      header_index <= 2'd0;
      after_cont <= 1'b0;
      overrun_pending <= 1'b0;
      frame_overrun <= 1'b0;
      crc <= 16'hFFFF;
      page_release <= 2'b00;
    end else begin
      page_release <= 2'b00;
      case (state)
        IDLE: begin
          if (start && skip) begin
            page_release[page] <= 1'b1;
            page <= !page;
            overrun_pending <= overrun_pending || record.overrun;
          end else if (start) begin
            state <= HEADER;
            header_index <= 2'd0;
            crc <= 16'hFFFF;
            frame_overrun <= (record.overrun && !after_cont) || overrun_pending;
            overrun_pending <= 1'b0;
            after_cont <= cont;
          end
        end
        HEADER: begin
          if (produce) begin
            crc <= crc_step(crc, word);
            header_index <= header_index + 2'd1;
            if (header_index == 2'd3) begin
              state <= entries == 12'd0 ? CHECKSUM : ENTRIES;
            end
          end
        end
        ENTRIES: begin
          if (produce) begin
            crc <= crc_step(crc, word);
          end
          if (entry_free && !more_entries) begin
            state <= CHECKSUM;
          end
        end
        CHECKSUM: begin
          if (produce) begin
            state <= FINISH;
          end
        end
        default: begin
          // The page is released once its checksum word has left the producer for the pins.
          if (consume) begin
            page_release[page] <= 1'b1;
            page <= !page;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // next word register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_word <= 16'd0;
    end else if (produce) begin
      next_valid <= 1'b1;
      next_word <= word;
    end else if (consume) begin
      next_valid <= 1'b0;
    end
  end

  // line fetch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read <= 1'b0;
      read_select <= 1'b0;
      read_address <= 8'd0;
      fetch_pending <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      read <= 1'b0;
      fetch_pending <= read;
      if (fetch_pending) begin
        line_valid <= 1'b1;
      end
      if (start && !skip && entries != 12'd0) begin
        read <= 1'b1;
        read_select <= page;
        read_address <= 8'd0;
        line_valid <= 1'b0;
      end else if (load_entry && entry_index[2:0] == 3'd7 && entry_index + 12'd1 != entries) begin
        read <= 1'b1;
        read_address <= read_address + 8'd1;
        line_valid <= 1'b0;
      end
    end
  end

  // entry register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_index <= 12'd0;
      entry_select <= 16'h0001;
      previous_address <= 12'hFFF;
      entry_valid <= 1'b0;
      entry_long <= 1'b0;
      entry_half <= 1'b0;
      entry_run <= 12'd0;
      entry_count <= 12'd0;
    end else if (start) begin
      // The first entry's run is its address, so the previous address starts at -1.
      entry_index <= 12'd0;
      entry_select <= page ? 16'h0100 : 16'h0001;
      previous_address <= 12'hFFF;
      entry_valid <= 1'b0;
    end else if (load_entry) begin
      entry_index <= entry_index + 12'd1;
      for (int p = 0; p < 2; p++) begin
        entry_select[p] <= {entry_select[p][LINE_ENTRIES-2:0], entry_select[p][LINE_ENTRIES-1]};
      end
      previous_address <= entry_address;
      entry_valid <= 1'b1;
      entry_long <= record.long_form || run[11:3] != 9'd0;
      entry_half <= 1'b0;
      entry_run <= run;
      entry_count <= line_entry[11:0];
    end else if (entry_free) begin
      entry_valid <= 1'b0;
    end else if (state == ENTRIES && produce) begin
      entry_half <= 1'b1;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= 16'd0;
    end else if (out_phase) begin
      out_valid <= consume;
      if (consume) begin
        out_data <= next_word;
      end
    end
  end

  assign clock_enable = state != IDLE || page_closed[page] || out_valid || page_release != 2'b00
                        || read || fetch_pending;

  // checks
  entry_select_follows: assert property (@(posedge clk) disable iff (!rst_n) state == HEADER || state == ENTRIES |-> entry_select == 16'(1) << {page, entry_index[2:0]});

endmodule
