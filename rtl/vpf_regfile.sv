// Register file
module vpf_regfile
  import vpf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // request held by the APB bridge
  input  logic                      req,
  input  logic [9:0]                req_addr,
  input  logic                      req_write,
  input  logic [31:0]               req_wdata,
  input  logic [3:0]                req_strb,
  output logic                      ack,
  output logic [31:0]               ack_rdata,
  output logic                      ack_error,
  output logic                      irq,

  // configuration of the slices
  output logic [CTX_W-1:0]          cfg_wr_ctx,
  output logic [N_CHAN-1:0]         cfg_abort_valid,
  output logic [CTX_W-1:0]          cfg_abort_ctx,

  // status of the slices
  input  logic [N_CHAN*N_CTX-1:0]   sts_ctx_busy,
  input  logic [N_CHAN-1:0]         sts_clearing,
  input  logic [N_CHAN*N_EVENT-1:0] sts_event,

  // rotation tables
  output logic [2*N_CHAN-1:0]       rot_write,
  output logic [3:0]                rot_strb,
  output logic [31:0]               rot_wdata,
  output logic [3:0]                rot_read_index,
  input  logic [31:0]               rot_rdata
);

  localparam logic [31:0] ID_VALUE = {16'h5650, 8'(N_CTX), 8'h01};
  localparam int COUNT_W = 16;

  logic                                req_seen;
  logic                                armed;
  logic                                serve;
  logic [3:0]                          byte_write;
  logic [11:0]                         byte_addr;
  logic [CHAN_W-1:0]                   channel;
  logic                                sel_id;
  logic                                sel_cfg;
  logic                                sel_irq_en;
  logic                                sel_irq_status;
  logic                                sel_abort;
  logic                                sel_status;
  logic                                sel_err;
  logic                                sel_crc;
  logic                                sel_busy;
  logic                                sel_rot;
  logic                                mapped;
  logic [31:0]                         read_data;
  logic [N_CHAN-1:0]                   irq_en;
  logic [N_CHAN-1:0]                   irq_status;
  logic [N_CHAN-1:0][N_EVENT-1:0]      err;
  logic [N_CHAN-1:0][N_EVENT-1:0]      err_next;
  logic [N_CHAN-1:0][COUNT_W-1:0]      crc_count;
  logic [N_CHAN-1:0][COUNT_W-1:0]      count_next;
  logic [N_EVENT-1:0]                  err_clear;
  logic                                abort_request;

  // bring the request into clk
  vpf_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  // After a reset, serve nothing until the request has been seen low, so that a request
  // raised before the reset is neither served twice nor acknowledged after it was dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else begin
      armed <= armed | ~req_seen;
    end
  end

  // Serve strobe for one cycle, registered so that the synchronizer drives only the
  // handshake flops and not the write enables and the read mux.
  always_ff @(posedge clk) begin
    if (rst) begin
      serve <= 1'b0;
    end else begin
      serve <= req_seen & armed & ~ack & ~serve;
    end
  end

  // acknowledge until the request falls
  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else if (ack) begin
      ack <= req_seen;
    end else begin
      ack <= serve;
    end
  end

  // decode the address
  assign byte_addr = {req_addr, 2'b00};
  assign channel = req_addr[CHAN_W-1:0];
  assign sel_id = byte_addr == 12'h000;
  assign sel_cfg = byte_addr == 12'h004;
  assign sel_irq_en = byte_addr == 12'h008;
  assign sel_irq_status = byte_addr == 12'h00C;
  assign sel_abort = byte_addr == 12'h010;
  assign sel_status = byte_addr == 12'h014;
  assign sel_err = byte_addr[11:5] == 7'h02;
  assign sel_crc = byte_addr[11:5] == 7'h03;
  assign sel_busy = byte_addr[11:5] == 7'h04;
  assign sel_rot = byte_addr[11:6] == 6'h04;
  assign mapped = sel_id | sel_cfg | sel_irq_en | sel_irq_status | sel_abort | sel_status
                | sel_err | sel_crc | sel_busy | sel_rot;

  // byte lanes written by this request
  assign byte_write = {4{serve & req_write}} & req_strb;

  // CFG and IRQ_EN
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_wr_ctx <= CTX_W'(N_CTX - 2);
      irq_en <= '1;
    end else begin
      if (sel_cfg & byte_write[0]) begin
        cfg_wr_ctx <= req_wdata[CTX_W-1:0];
      end
      if (sel_irq_en & byte_write[0]) begin
        irq_en <= req_wdata[N_CHAN-1:0];
      end
    end
  end

  // ABORT pulses for one cycle to the named slice
  assign abort_request = sel_abort & byte_write[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_abort_valid <= '0;
    end else if (abort_request) begin
      cfg_abort_valid <= N_CHAN'(1) << req_wdata[4 +: CHAN_W];
    end else begin
      cfg_abort_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (abort_request) begin
      cfg_abort_ctx <= req_wdata[CTX_W-1:0];
    end
  end

  // bits cleared by an ERR write
  assign err_clear = {req_wdata[N_EVENT-1:8] & {(N_EVENT - 8){byte_write[1]}},
                      req_wdata[7:0] & {8{byte_write[0]}}};

  // ERR and CRC_ERRORS: an event in the cycle of a clear still counts
  for (genvar k = 0; k < N_CHAN; k++) begin : g_channel
    logic               err_selected;
    logic               crc_selected;
    logic               crc_event;
    logic               count_clear;

    assign err_selected = sel_err & (channel == CHAN_W'(k));
    assign crc_selected = sel_crc & (channel == CHAN_W'(k));
    assign crc_event = sts_event[k*N_EVENT + EV_CRC];
    assign count_clear = crc_selected & (byte_write[1:0] != '0);

    // set wins over clear
    assign err_next[k] = (err[k] & ~({N_EVENT{err_selected}} & err_clear)) | sts_event[k*N_EVENT +: N_EVENT];

    // a write that strobes either byte clears, saturate at all ones
    always_comb begin
      if (count_clear) begin
        count_next[k] = COUNT_W'(crc_event);
      end else if (crc_event & (crc_count[k] != '1)) begin
        count_next[k] = crc_count[k] + 1'b1;
      end else begin
        count_next[k] = crc_count[k];
      end
    end

    assign irq_status[k] = |err[k];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err <= '0;
      crc_count <= '0;
    end else begin
      err <= err_next;
      crc_count <= count_next;
    end
  end

  // interrupt level
  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_en);
    end
  end

  // rotation table port
  assign rot_write = (sel_rot & (byte_write != '0)) ? (2*N_CHAN)'(1) << req_addr[3:0] : '0;
  assign rot_strb = req_strb;
  assign rot_wdata = req_wdata;
  assign rot_read_index = req_addr[3:0];

  // read mux, one select at a time
  always_comb begin
    read_data = '0;
    read_data |= {32{sel_id}} & ID_VALUE;
    read_data |= {32{sel_cfg}} & 32'(cfg_wr_ctx);
    read_data |= {32{sel_irq_en}} & 32'(irq_en);
    read_data |= {32{sel_irq_status}} & 32'(irq_status);
    read_data |= {32{sel_status}} & 32'(sts_clearing);
    read_data |= {32{sel_err}} & 32'(err[channel]);
    read_data |= {32{sel_crc}} & 32'(crc_count[channel]);
    read_data |= {32{sel_busy}} & 32'(sts_ctx_busy[channel*N_CTX +: N_CTX]);
    read_data |= {32{sel_rot}} & rot_rdata;
  end

  // Response register, loaded only when serving. No reset: an access that was crossing when
  // rst_n fell may still complete from it, and it must then hold the value it was loaded with.
  always_ff @(posedge clk) begin
    if (serve) begin
      ack_rdata <= read_data;
      ack_error <= ~mapped;
    end
  end

endmodule
