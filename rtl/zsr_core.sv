// Core of the readout chip: clock roots, unit clock gates, resets, synchronizers, the
// data path units with their SRAM banks, test control and the scan output selection.
// Each unit runs on its own gate straight off its root, and in test modes every root
// takes test_clk, the soft resets are masked and out_data shows the scan chain ends.
module zsr_core
  import zsr_pkg::*;
(
  input  logic        core_clk,
  input  logic        test_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        link_clk,
  input  logic        link_frame,
  input  logic [23:0] link_data,
  input  logic        host_ready,
  output logic        link_hold,
  output logic        out_clk,
  output logic        out_valid,
  output logic [15:0] out_data
);

  // clock roots
  logic core_root_clk;
  logic link_root_clk;

  clock_mux u_core_root_mux (
    .clk0    (core_clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (core_root_clk)
  );

  clock_mux u_link_root_mux (
    .clk0    (link_clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (link_root_clk)
  );

  // test control
  logic [3:0] group_enable;

  test_control u_test_control (
    .test_clk     (test_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .group_enable (group_enable)
  );

  // domain resets
  logic chip_rst_n;
  logic core_rst_n;
  logic link_rst_n;
  logic fifo_write_rst_n;
  logic fifo_read_rst_n;
  logic link_released;
  logic fifo_write_released;
  logic page_writer_released;
  logic fifo_read_released;
  logic config_bank_released;
  logic scanner_released;
  logic compactor_released;
  logic coder_released;

  // unit clock gates
  // Each gate also opens while its unit is in reset and for one edge after, so that every register
  // sees a clock edge during reset whatever its clock enable says. The reset nets themselves feed
  // only reset pins, so a flop of each reset stands for them in the enables.
  logic link_receiver_enable;
  logic page_writer_enable;
  logic config_bank_enable;
  logic scanner_enable;
  logic compactor_enable;
  logic coder_enable;
  logic link_receiver_clk;
  logic page_writer_clk;
  logic config_bank_clk;
  logic scanner_clk;
  logic compactor_clk;
  logic coder_clk;
  logic divider_clk;

  clock_gate u_link_receiver_gate (
    .clk         (link_root_clk),
    .enable      ((link_receiver_enable || !link_released || !fifo_write_released) && !test_mode),
    .test_enable (group_enable[0]),
    .gated_clk   (link_receiver_clk)
  );

  clock_gate u_page_writer_gate (
    .clk         (core_root_clk),
    .enable      ((page_writer_enable || !page_writer_released || !fifo_read_released) && !test_mode),
    .test_enable (group_enable[0]),
    .gated_clk   (page_writer_clk)
  );

  clock_gate u_config_bank_gate (
    .clk         (core_root_clk),
    .enable      ((config_bank_enable || !config_bank_released) && !test_mode),
    .test_enable (group_enable[0]),
    .gated_clk   (config_bank_clk)
  );

  clock_gate u_scanner_gate (
    .clk         (core_root_clk),
    .enable      ((scanner_enable || !scanner_released) && !test_mode),
    .test_enable (group_enable[0]),
    .gated_clk   (scanner_clk)
  );

  clock_gate u_compactor_gate (
    .clk         (core_root_clk),
    .enable      ((compactor_enable || !compactor_released) && !test_mode),
    .test_enable (group_enable[0]),
    .gated_clk   (compactor_clk)
  );

  clock_gate u_run_length_coder_gate (
    .clk         (core_root_clk),
    .enable      ((coder_enable || !coder_released) && !test_mode),
    .test_enable (group_enable[0]),
    .gated_clk   (coder_clk)
  );

  // out_clk runs whenever the core clock runs, so this gate closes only in test modes.
  clock_gate u_clock_divider_gate (
    .clk         (core_root_clk),
    .enable      (!test_mode),
    .test_enable (group_enable[0]),
    .gated_clk   (divider_clk)
  );

  // resets
  logic link_reset_request;
  logic core_reset_request;
  logic link_raw_n;
  logic core_raw_n;
  logic link_reset_ack;

  assign link_raw_n = rst_n && (test_mode || !link_reset_request);
  assign core_raw_n = rst_n && (test_mode || !core_reset_request);

  reset_sync u_chip_reset_sync (
    .clk       (core_root_clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (chip_rst_n)
  );

  reset_sync u_core_reset_sync (
    .clk       (core_root_clk),
    .arst_n    (core_raw_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_link_reset_sync (
    .clk       (link_root_clk),
    .arst_n    (link_raw_n),
    .test_mode (test_mode),
    .rst_n     (link_rst_n)
  );

  reset_sync u_fifo_write_reset_sync (
    .clk       (link_root_clk),
    .arst_n    (link_raw_n && core_raw_n),
    .test_mode (test_mode),
    .rst_n     (fifo_write_rst_n)
  );

  reset_sync u_fifo_read_reset_sync (
    .clk       (core_root_clk),
    .arst_n    (link_raw_n && core_raw_n),
    .test_mode (test_mode),
    .rst_n     (fifo_read_rst_n)
  );

  // reset release flops behind each gate
  reset_release u_link_release (
    .clk      (link_receiver_clk),
    .rst_n    (link_rst_n),
    .released (link_released)
  );

  reset_release u_fifo_write_release (
    .clk      (link_receiver_clk),
    .rst_n    (fifo_write_rst_n),
    .released (fifo_write_released)
  );

  reset_release u_page_writer_release (
    .clk      (page_writer_clk),
    .rst_n    (core_rst_n),
    .released (page_writer_released)
  );

  reset_release u_fifo_read_release (
    .clk      (page_writer_clk),
    .rst_n    (fifo_read_rst_n),
    .released (fifo_read_released)
  );

  reset_release u_config_bank_release (
    .clk      (config_bank_clk),
    .rst_n    (chip_rst_n),
    .released (config_bank_released)
  );

  reset_release u_scanner_release (
    .clk      (scanner_clk),
    .rst_n    (core_rst_n),
    .released (scanner_released)
  );

  reset_release u_compactor_release (
    .clk      (compactor_clk),
    .rst_n    (core_rst_n),
    .released (compactor_released)
  );

  reset_release u_coder_release (
    .clk      (coder_clk),
    .rst_n    (core_rst_n),
    .released (coder_released)
  );

  // The acknowledgment is taken from the link domain's release flop, which is low from the start of
  // the link reset until the link clock has run once after it.
  synchronizer #(
    .WIDTH (1)
  ) u_link_reset_ack_sync (
    .clk   (core_root_clk),
    .rst_n (chip_rst_n),
    .d     (!link_released),
    .q     (link_reset_ack)
  );

  // link domain
  logic                      fifo_write;
  logic [FIFO_WORD_BITS-1:0] fifo_write_word;
  logic                      link_trained;

  link_receiver u_link_receiver (
    .clk          (link_receiver_clk),
    .rst_n        (link_rst_n),
    .lane_frame   (link_frame),
    .lane_data    (link_data),
    .clock_enable (link_receiver_enable),
    .fifo_write   (fifo_write),
    .fifo_word    (fifo_write_word),
    .trained      (link_trained)
  );

  logic                      fifo_full;
  logic                      fifo_read;
  logic [FIFO_WORD_BITS-1:0] fifo_read_word;
  logic                      fifo_empty;

  link_fifo u_link_fifo (
    .write_clk      (link_receiver_clk),
    .write_root_clk (link_root_clk),
    .write_rst_n    (fifo_write_rst_n),
    .write          (fifo_write),
    .write_word     (fifo_write_word),
    .full           (fifo_full),
    .read_clk       (page_writer_clk),
    .read_root_clk  (core_root_clk),
    .read_rst_n     (fifo_read_rst_n),
    .read           (fifo_read),
    .read_word      (fifo_read_word),
    .empty          (fifo_empty)
  );

  // registers
  logic        config_write;
  logic [3:0]  config_address;
  logic [15:0] config_data;
  logic [11:0] threshold;
  logic [7:0]  frame_pages;
  logic        send_empty;
  logic        long_form;

  config_bank u_config_bank (
    .clk                (config_bank_clk),
    .rst_n              (chip_rst_n),
    .clock_enable       (config_bank_enable),
    .write              (config_write),
    .address            (config_address),
    .data               (config_data),
    .threshold          (threshold),
    .frame_pages        (frame_pages),
    .send_empty         (send_empty),
    .long_form          (long_form),
    .link_reset_request (link_reset_request),
    .link_reset_ack     (link_reset_ack),
    .core_reset_request (core_reset_request)
  );

  // input pages
  logic                        page_write;
  logic                        page_write_select;
  logic [7:0]                  page_write_address;
  logic [WORD_BITS-1:0]        page_write_data;
  logic [1:0]                  page_full;
  page_record_t [1:0]          page_record;
  logic [1:0]                  page_release;
  logic                        scan_read;
  logic                        scan_read_select;
  logic [7:0]                  scan_read_address;
  logic [1:0][WORD_BITS-1:0]   scan_read_data;

  page_writer u_page_writer (
    .clk                (page_writer_clk),
    .rst_n              (core_rst_n),
    .clock_enable       (page_writer_enable),
    .fifo_empty         (fifo_empty),
    .fifo_word          (fifo_read_word),
    .fifo_read          (fifo_read),
    .link_restart       (!fifo_read_released),
    .config_write       (config_write),
    .config_address     (config_address),
    .config_data        (config_data),
    .threshold          (threshold),
    .frame_pages        (frame_pages),
    .send_empty         (send_empty),
    .long_form          (long_form),
    .page_write         (page_write),
    .page_write_select  (page_write_select),
    .page_write_address (page_write_address),
    .page_write_data    (page_write_data),
    .page_full          (page_full),
    .page_record        (page_record),
    .page_release       (page_release),
    .link_hold          (link_hold)
  );

  input_bank u_input_bank (
    .macro_clk     (core_root_clk),
    .data_clk      (scanner_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .write         (page_write),
    .write_select  (page_write_select),
    .write_address (page_write_address),
    .write_data    (page_write_data),
    .read          (scan_read),
    .read_select   (scan_read_select),
    .read_address  (scan_read_address),
    .read_data     (scan_read_data)
  );

  // scan and compaction
  localparam int GROUP_BITS = $clog2(PAGE_COUNTERS / SCAN_WIDTH);

  logic [1:0]                         output_open;
  logic [7:0]                         output_room;
  logic                               group_valid;
  logic                               group_end;
  logic                               group_cont;
  logic [GROUP_BITS-1:0]              group_address;
  logic [SCAN_WIDTH-1:0]              group_hits;
  logic [SCAN_WIDTH*COUNTER_BITS-1:0] group_counters;
  page_record_t                       group_record;
  logic [15:0]                        scan_cycles;

  scanner u_scanner (
    .clk            (scanner_clk),
    .rst_n          (core_rst_n),
    .clock_enable   (scanner_enable),
    .page_full      (page_full),
    .page_record    (page_record),
    .page_release   (page_release),
    .read           (scan_read),
    .read_select    (scan_read_select),
    .read_address   (scan_read_address),
    .read_data      (scan_read_data),
    .output_open    (output_open),
    .output_room    (output_room),
    .group_valid    (group_valid),
    .group_end      (group_end),
    .group_cont     (group_cont),
    .group_address  (group_address),
    .group_hits     (group_hits),
    .group_counters (group_counters),
    .group_record   (group_record),
    .scan_cycles    (scan_cycles)
  );

  logic                      line_write;
  logic                      line_select;
  logic [7:0]                line_address;
  logic [LINE_BITS-1:0]      line_data;
  logic [1:0]                out_page_closed;
  logic [1:0][11:0]          out_page_entries;
  logic [1:0]                out_page_cont;
  logic [1:0][15:0]          out_page_scan_cycles;
  page_record_t [1:0]        out_page_record;
  logic [1:0]                out_page_release;

  compactor u_compactor (
    .clk                  (compactor_clk),
    .rst_n                (core_rst_n),
    .clock_enable         (compactor_enable),
    .group_valid          (group_valid),
    .group_end            (group_end),
    .group_cont           (group_cont),
    .group_address        (group_address),
    .group_hits           (group_hits),
    .group_counters       (group_counters),
    .group_record         (group_record),
    .scan_cycles          (scan_cycles),
    .output_open          (output_open),
    .output_room          (output_room),
    .line_write           (line_write),
    .line_select          (line_select),
    .line_address         (line_address),
    .line_data            (line_data),
    .out_page_closed      (out_page_closed),
    .out_page_entries     (out_page_entries),
    .out_page_cont        (out_page_cont),
    .out_page_scan_cycles (out_page_scan_cycles),
    .out_page_record      (out_page_record),
    .out_page_release     (out_page_release)
  );

  // output pages and frames
  logic                        coder_read;
  logic                        coder_read_select;
  logic [7:0]                  coder_read_address;
  logic [1:0][LINE_BITS-1:0]   coder_read_data;
  logic                        host_ready_sync;
  logic                        out_phase;
  logic [15:0]                 coder_out_data;
  logic        coder_out_valid;

  output_bank u_output_bank (
    .macro_clk     (core_root_clk),
    .data_clk      (coder_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .write         (line_write),
    .write_select  (line_select),
    .write_address (line_address),
    .write_data    (line_data),
    .read          (coder_read),
    .read_select   (coder_read_select),
    .read_address  (coder_read_address),
    .read_data     (coder_read_data)
  );

  synchronizer #(
    .WIDTH (1)
  ) u_host_ready_sync (
    .clk   (core_root_clk),
    .rst_n (core_rst_n),
    .d     (host_ready),
    .q     (host_ready_sync)
  );

  clock_divider u_clock_divider (
    .clk       (divider_clk),
    .rst_n     (chip_rst_n),
    .out_clk   (out_clk),
    .out_phase (out_phase)
  );

  run_length_coder u_run_length_coder (
    .clk              (coder_clk),
    .rst_n            (core_rst_n),
    .clock_enable     (coder_enable),
    .page_closed      (out_page_closed),
    .page_entries     (out_page_entries),
    .page_cont        (out_page_cont),
    .page_scan_cycles (out_page_scan_cycles),
    .page_record      (out_page_record),
    .page_release     (out_page_release),
    .read             (coder_read),
    .read_select      (coder_read_select),
    .read_address     (coder_read_address),
    .read_data        (coder_read_data),
    .host_ready       (host_ready_sync),
    .out_phase        (out_phase),
    .out_valid        (coder_out_valid),
    .out_data         (coder_out_data)
  );

  // out_valid passes a mux like the data pins, with the same signal on both inputs. The layout puts
  // the host's hold delay on the functional input alone, so that in test modes the pin meets the
  // tester's budget without it.
  scan_out_mux u_valid_out_mux (
    .functional (coder_out_valid),
    .scan       (coder_out_valid),
    .test_mode  (test_mode),
    .y          (out_valid)
  );

  // Scan chain ends are tied low here and connected when the layout stitches the chains.
  scan_out_mux u_scan_out_mux_0 (
    .functional (coder_out_data[0]),
    .scan       (1'b0),
    .test_mode  (test_mode),
    .y          (out_data[0])
  );

  scan_out_mux u_scan_out_mux_1 (
    .functional (coder_out_data[1]),
    .scan       (1'b0),
    .test_mode  (test_mode),
    .y          (out_data[1])
  );

  scan_out_mux u_scan_out_mux_2 (
    .functional (coder_out_data[2]),
    .scan       (1'b0),
    .test_mode  (test_mode),
    .y          (out_data[2])
  );

  scan_out_mux u_scan_out_mux_3 (
    .functional (coder_out_data[3]),
    .scan       (1'b0),
    .test_mode  (test_mode),
    .y          (out_data[3])
  );

  scan_out_mux u_scan_out_mux_4 (
    .functional (coder_out_data[4]),
    .scan       (1'b0),
    .test_mode  (test_mode),
    .y          (out_data[4])
  );

  scan_out_mux u_scan_out_mux_5 (
    .functional (coder_out_data[5]),
    .scan       (1'b0),
    .test_mode  (test_mode),
    .y          (out_data[5])
  );

  scan_out_mux u_scan_out_mux_6 (
    .functional (coder_out_data[6]),
    .scan       (1'b0),
    .test_mode  (test_mode),
    .y          (out_data[6])
  );

  scan_out_mux u_scan_out_mux_7 (
    .functional (coder_out_data[7]),
    .scan       (1'b0),
    .test_mode  (test_mode),
    .y          (out_data[7])
  );

  scan_out_mux u_scan_out_mux_8 (
    .functional (coder_out_data[8]),
    .scan       (1'b0),
    .test_mode  (test_mode),
    .y          (out_data[8])
  );

  scan_out_mux u_scan_out_mux_9 (
    .functional (coder_out_data[9]),
    .scan       (1'b0),
    .test_mode  (test_mode),
    .y          (out_data[9])
  );

  scan_out_mux u_scan_out_mux_10 (
    .functional (coder_out_data[10]),
    .scan       (1'b0),
    .test_mode  (test_mode),
    .y          (out_data[10])
  );

  scan_out_mux u_scan_out_mux_11 (
    .functional (coder_out_data[11]),
    .scan       (1'b0),
    .test_mode  (test_mode),
    .y          (out_data[11])
  );

  scan_out_mux u_scan_out_mux_12 (
    .functional (coder_out_data[12]),
    .scan       (1'b0),
    .test_mode  (test_mode),
    .y          (out_data[12])
  );

  scan_out_mux u_scan_out_mux_13 (
    .functional (coder_out_data[13]),
    .scan       (1'b0),
    .test_mode  (test_mode),
    .y          (out_data[13])
  );

  scan_out_mux u_scan_out_mux_14 (
    .functional (coder_out_data[14]),
    .scan       (1'b0),
    .test_mode  (test_mode),
    .y          (out_data[14])
  );

  scan_out_mux u_scan_out_mux_15 (
    .functional (coder_out_data[15]),
    .scan       (1'b0),
    .test_mode  (test_mode),
    .y          (out_data[15])
  );

  // page ownership
  default clocking ownership_clock @(posedge core_root_clk);
  endclocking

  default disable iff (!core_rst_n || test_mode);

  input_write_filling: assert property (page_write |-> !page_full[page_write_select]);
  input_read_full: assert property (scan_read |-> page_full[scan_read_select]);
  input_release_full: assert property (page_release != 2'b00 |-> (page_release & ~page_full) == 2'b00);
  input_ports_apart: assert property (page_write && scan_read |-> page_write_select != scan_read_select);
  output_write_not_closed: assert property (line_write |-> !out_page_closed[line_select]);
  output_read_closed: assert property (coder_read |-> out_page_closed[coder_read_select]);
  output_release_closed: assert property (out_page_release != 2'b00 |-> (out_page_release & ~out_page_closed) == 2'b00);
  output_open_not_closed: assert property ((output_open & out_page_closed) == 2'b00);

  for (genvar p = 0; p < 2; p++) begin : g_closed_page
    closed_page_stable: assert property (out_page_closed[p] && $past(out_page_closed[p])
      |-> $stable(out_page_entries[p]) && $stable(out_page_cont[p])
          && $stable(out_page_scan_cycles[p]) && $stable(out_page_record[p]));
  end

endmodule
