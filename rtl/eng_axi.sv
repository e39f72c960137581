// AXI4-Lite target in the AXI clock domain, serving one transaction at a time.
module eng_axi (
  input  logic        axi_aclk,
  input  logic        axi_reset,
  input  logic        ready_lead,          // core domain, rises two core cycles before the core readies
  input  logic        core_ready,          // core domain

  // AXI4-LITE
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // REQUESTS TO THE CORE DOMAIN
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_word,        // byte offset [11:2]
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        done,                // core domain
  input  logic [31:0] read_data            // core domain, stable while done is high
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WRITE_REQUEST,
    STATE_WRITE_RESPONSE,
    STATE_READ_REQUEST,
    STATE_READ_RESPONSE
  } state_t;

  state_t     state;
  logic       core_open;                   // the core is out of reset as seen from this domain
  logic       aw_taken;
  logic       w_taken;
  logic       ar_taken;
  logic       write_aborted;               // a core reset came while the write was open
  logic       read_aborted;                // a core reset came while the read was open
  logic       write_error;
  logic       read_error;
  logic [9:0] aw_word;
  logic [9:0] ar_word;
  logic       aw_handshake;
  logic       w_handshake;
  logic       ar_handshake;
  logic       write_complete;
  logic       read_taken;
  logic       accepting;
  logic       bvalid_q;
  logic       rvalid_q;

  // The request and its fields stay unchanged while request is high and the
  // core answers with a level, so every crossing between the two clocks is
  // a plain synchronous path.

  // READIES
  // The readies are up before valid arrives. core_open samples a signal two
  // core cycles ahead of the core readies, so it opens at the first AXI edge
  // after the core reset ends in either phase of the clocks.
  assign accepting     = ~axi_reset & core_open & (state == STATE_IDLE);
  assign s_axi_awready = accepting & ~aw_taken;
  assign s_axi_wready  = accepting & ~w_taken;
  assign s_axi_arready = accepting & ~ar_taken & ~aw_taken & ~w_taken;
  assign s_axi_bvalid  = bvalid_q;
  assign s_axi_rvalid  = rvalid_q;

  assign aw_handshake   = s_axi_awvalid & s_axi_awready;
  assign w_handshake    = s_axi_wvalid & s_axi_wready;
  assign ar_handshake   = s_axi_arvalid & s_axi_arready;
  assign write_complete = (aw_taken | aw_handshake) & (w_taken | w_handshake);
  assign read_taken     = ar_taken | ar_handshake;

  always_ff @(posedge axi_aclk) begin
    core_open <= ready_lead;
  end

  // STATE
  // A write whose address and data are both in goes first, and a read waits
  // while a write is half taken.
  always_ff @(posedge axi_aclk) begin
    if (axi_reset) begin
      state         <= STATE_IDLE;
      aw_taken      <= 1'b0;
      w_taken       <= 1'b0;
      ar_taken      <= 1'b0;
      write_aborted <= 1'b0;
      read_aborted  <= 1'b0;
      request       <= 1'b0;
      bvalid_q  <= 1'b0;
      rvalid_q  <= 1'b0;
    end else begin
      if (!core_ready && (aw_taken || w_taken)) begin
        write_aborted <= 1'b1;
      end
      if (!core_ready && ar_taken) begin
        read_aborted <= 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          aw_taken <= aw_taken | aw_handshake;
          w_taken  <= w_taken | w_handshake;
          ar_taken <= ar_taken | ar_handshake;
          if (write_complete && (write_aborted || !core_ready)) begin
            state        <= STATE_WRITE_RESPONSE;
            bvalid_q <= 1'b1;
          end else if (write_complete) begin
            state        <= STATE_WRITE_REQUEST;
          end else if (read_taken && !aw_taken && !w_taken && !aw_handshake && !w_handshake) begin
            if (read_aborted || !core_ready) begin
              state        <= STATE_READ_RESPONSE;
              rvalid_q <= 1'b1;
            end else begin
              state        <= STATE_READ_REQUEST;
            end
          end
        end

        STATE_WRITE_REQUEST: begin
          if (!core_ready) begin
            request      <= 1'b0;
            state        <= STATE_WRITE_RESPONSE;
            bvalid_q <= 1'b1;
          end else if (request && done) begin
            request      <= 1'b0;
            state        <= STATE_WRITE_RESPONSE;
            bvalid_q <= 1'b1;
          end else if (!done) begin
            request      <= 1'b1;
          end
        end

        STATE_WRITE_RESPONSE: begin
          if (s_axi_bvalid && s_axi_bready) begin
            bvalid_q  <= 1'b0;
            aw_taken      <= 1'b0;
            w_taken       <= 1'b0;
            write_aborted <= 1'b0;
            if (ar_taken && (read_aborted || !core_ready)) begin
              state        <= STATE_READ_RESPONSE;
              rvalid_q <= 1'b1;
            end else if (ar_taken) begin
              state        <= STATE_READ_REQUEST;
            end else begin
              state        <= STATE_IDLE;
            end
          end
        end

        STATE_READ_REQUEST: begin
          if (!core_ready) begin
            request      <= 1'b0;
            state        <= STATE_READ_RESPONSE;
            rvalid_q <= 1'b1;
          end else if (request && done) begin
            request      <= 1'b0;
            state        <= STATE_READ_RESPONSE;
            rvalid_q <= 1'b1;
          end else if (!done) begin
            request      <= 1'b1;
          end
        end

        STATE_READ_RESPONSE: begin
          if (s_axi_rvalid && s_axi_rready) begin
            rvalid_q <= 1'b0;
            ar_taken     <= 1'b0;
            read_aborted <= 1'b0;
            state        <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // REQUEST FIELDS
  always_ff @(posedge axi_aclk) begin
    if (aw_handshake) begin
      aw_word <= s_axi_awaddr[11:2];
    end
  end

  always_ff @(posedge axi_aclk) begin
    if (ar_handshake) begin
      ar_word <= s_axi_araddr[11:2];
    end
  end

  always_ff @(posedge axi_aclk) begin
    if (w_handshake) begin
      request_wdata <= s_axi_wdata;
      request_wstrb <= s_axi_wstrb;
    end
  end

  assign request_write = (state == STATE_WRITE_REQUEST);
  assign request_word  = request_write ? aw_word : ar_word;

  // RESPONSES
  // Only OKAY and SLVERR are given, so one register holds the error.
  assign s_axi_bresp = write_error ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rresp = read_error ? RESP_SLVERR : RESP_OKAY;

  always_ff @(posedge axi_aclk) begin
    if (state == STATE_WRITE_REQUEST) begin
      write_error <= ~(core_ready & request & done);
    end else if (state != STATE_WRITE_RESPONSE) begin
      write_error <= 1'b1;
    end
  end

  always_ff @(posedge axi_aclk) begin
    if (state == STATE_READ_REQUEST) begin
      read_error  <= ~(core_ready & request & done);
      s_axi_rdata <= (core_ready & request & done) ? read_data : '0;
    end else if (state != STATE_READ_RESPONSE) begin
      read_error  <= 1'b1;
      s_axi_rdata <= '0;
    end
  end

endmodule
