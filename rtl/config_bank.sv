// Configuration registers and soft reset stretchers. A write of one to a soft reset bit
// raises its request for SOFT_RESET_CYCLES core cycles, and the link request also
// stays up until the link domain has been seen in reset. A new write while a request
// is up restarts its count.
module config_bank
  import zsr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        clock_enable,
  input  logic        write,
  input  logic [3:0]  address,
  input  logic [15:0] data,
  output logic [11:0] threshold,
  output logic [7:0]  frame_pages,
  output logic        send_empty,
  output logic        long_form,
  output logic        link_reset_request,
  input  logic        link_reset_ack,
  output logic        core_reset_request
);

  localparam int COUNT_BITS = 4;
  localparam logic [COUNT_BITS-1:0] COUNT_START = COUNT_BITS'(SOFT_RESET_CYCLES - 1);

  logic                  soft_reset_write;
  logic                  link_reset_start;
  logic                  core_reset_start;
  logic [COUNT_BITS-1:0] link_count;
  logic [COUNT_BITS-1:0] core_count;
  logic                  link_ack_seen;

  assign soft_reset_write = write && address == REG_SOFT_RESET;
  assign link_reset_start = soft_reset_write && data[0];
  assign core_reset_start = soft_reset_write && data[1];

  // registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
      frame_pages <= 8'd1;
      send_empty <= 1'b1;
      long_form <= 1'b0;
    end else if (write) begin
      case (address)
        REG_THRESHOLD: begin
          threshold <= data[11:0];
        end
        REG_FRAME_PAGES: begin
          frame_pages <= data[7:0];
        end
        REG_OUTPUT_OPTIONS: begin
          send_empty <= data[0];
          long_form <= data[1];
        end
        default: begin
        end
      endcase
    end
  end

  // core reset stretcher
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_request <= 1'b0;
      core_count <= '0;
    end else if (core_reset_start) begin
      core_reset_request <= 1'b1;
      core_count <= COUNT_START;
    end else if (core_count != '0) begin
      core_count <= core_count - 1'b1;
    end else begin
      core_reset_request <= 1'b0;
    end
  end

  // link reset stretcher
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_reset_request <= 1'b0;
      link_count <= '0;
      link_ack_seen <= 1'b0;
    end else if (link_reset_start) begin
      link_reset_request <= 1'b1;
      link_count <= COUNT_START;
      link_ack_seen <= 1'b0;
    end else if (link_reset_request) begin
      if (link_count != '0) begin
        link_count <= link_count - 1'b1;
      end
      if (link_reset_ack) begin
        link_ack_seen <= 1'b1;
      end
      if (link_count == '0 && (link_ack_seen || link_reset_ack)) begin
        link_reset_request <= 1'b0;
      end
    end
  end

  assign clock_enable = write || core_reset_request || link_reset_request;

endmodule
