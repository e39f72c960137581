package axi_lite_master_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import pws_ref_model_pkg::*;

  typedef struct {
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic [1:0]  bresp;
    logic        arready;
    logic        rvalid;
    logic [31:0] rdata;
    logic [1:0]  rresp;
  } axi_sample_t;

  // AXI4-LITE MASTER
  // The write and read channels run independently, one transaction each at
  // a time, from their own request queues. edge_step() is called at every
  // rising edge of axi_aclk with the sampled inputs and leaves the next
  // outputs.
  class axi_lite_master;
    localparam int TIMEOUT = 400;

    pws_ref_model model;

    // PIN OUTPUTS
    bit          awvalid;
    logic [11:0] awaddr = '0;
    bit          wvalid;
    logic [31:0] wdata = '0;
    logic [3:0]  wstrb = '0;
    bit          bready;
    bit          arvalid;
    logic [11:0] araddr = '0;
    bit          rready;

    // WRITE CHANNEL
    typedef struct {
      logic [11:0] addr;
      logic [31:0] data;
      logic [3:0]  strb;
      int          address_delay;            // AXI edges before awvalid rises
      int          data_delay;               // AXI edges before wvalid rises
    } write_t;

    write_t      writes [$];
    bit          write_busy;
    bit          address_written;
    bit          data_written;
    int          write_waited;
    int          writes_done;
    logic [1:0]  write_resp;
    bit          write_timed_out;
    bit          write_unending;               // waits for a reset, not a response
    int          address_wait;
    int          data_wait;
    int          response_stall_percent;       // chance of bready or rready low at an edge

    // READ CHANNEL
    logic [11:0] reads [$];
    bit          read_busy;
    bit          address_read;
    int          read_waited;
    int          reads_done;
    logic [31:0] read_data;
    logic [1:0]  read_resp;
    bit          read_timed_out;

    function new(pws_ref_model model_handle);
      model = model_handle;
    endfunction

    function void write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int address_delay = 0,
                        int data_delay = 0);
      writes.push_back('{addr: addr, data: data, strb: strb, address_delay: address_delay, data_delay: data_delay});
    endfunction

    function void read(logic [11:0] addr);
      reads.push_back(addr);
    endfunction

    // A write address with no data, which only a reset can end.
    function void write_address_only(logic [11:0] addr);
      awaddr          = addr;
      awvalid         = 1'b1;
      wvalid          = 1'b0;
      bready          = 1'b1;
      write_busy      = 1'b1;
      address_written = 1'b0;
      data_written    = 1'b0;
      write_waited    = 0;
      write_unending  = 1'b1;
      address_wait    = 0;
      data_wait       = -1;
    endfunction

    // Drops the transactions in progress, as a master does at an AXI reset.
    function void abandon();
      awvalid    = 1'b0;
      wvalid     = 1'b0;
      bready     = 1'b0;
      arvalid    = 1'b0;
      rready     = 1'b0;
      write_busy     = 1'b0;
      read_busy      = 1'b0;
      write_unending = 1'b0;
    endfunction

    function void edge_step(axi_sample_t sample);
      // write channel
      if (write_busy) begin
        write_waited++;
        if (awvalid && sample.awready === 1'b1) begin
          address_written = 1'b1;
          awvalid = 1'b0;
        end
        if (wvalid && sample.wready === 1'b1) begin
          data_written = 1'b1;
          wvalid = 1'b0;
        end
        if (bready && sample.bvalid === 1'b1) begin
          if (!(address_written && data_written)) begin
            model.mismatch("s_axi_bvalid", "a write response after the address and data", "one before");
          end
          write_resp = sample.bresp;
          bready     = 1'b0;
          write_busy = 1'b0;
          writes_done++;
        end else if (!write_unending && write_waited >= TIMEOUT) begin
          write_timed_out = 1'b1;
          awvalid    = 1'b0;
          wvalid     = 1'b0;
          bready     = 1'b0;
          write_busy = 1'b0;
          writes_done++;
        end
      end
      // a delayed half rises for the next cycle
      if (write_busy) begin
        if (address_wait > 0) begin
          address_wait--;
          if (address_wait == 0) awvalid = 1'b1;
        end
        if (data_wait > 0) begin
          data_wait--;
          if (data_wait == 0) wvalid = 1'b1;
        end
      end
      if (!write_busy && writes.size() > 0) begin
        awaddr          = writes[0].addr;
        wdata           = writes[0].data;
        wstrb           = writes[0].strb;
        address_wait    = writes[0].address_delay;
        data_wait       = writes[0].data_delay;
        void'(writes.pop_front());
        awvalid         = address_wait == 0;
        wvalid          = data_wait == 0;
        bready          = 1'b1;
        write_busy      = 1'b1;
        address_written = 1'b0;
        data_written    = 1'b0;
        write_waited    = 0;
        write_timed_out = 1'b0;
      end

      // read channel
      if (read_busy) begin
        read_waited++;
        if (arvalid && sample.arready === 1'b1) begin
          address_read = 1'b1;
          arvalid = 1'b0;
        end
        if (rready && sample.rvalid === 1'b1) begin
          if (!address_read) begin
            model.mismatch("s_axi_rvalid", "read data after the address", "data before it");
          end
          read_data = sample.rdata;
          read_resp = sample.rresp;
          rready    = 1'b0;
          read_busy = 1'b0;
          reads_done++;
        end else if (read_waited >= TIMEOUT) begin
          read_timed_out = 1'b1;
          arvalid   = 1'b0;
          rready    = 1'b0;
          read_busy = 1'b0;
          reads_done++;
        end
      end
      if (write_busy && response_stall_percent > 0) bready = !random_chance(response_stall_percent);

      if (!read_busy && reads.size() > 0) begin
        araddr         = reads.pop_front();
        arvalid        = 1'b1;
        rready         = 1'b1;
        read_busy      = 1'b1;
        address_read   = 1'b0;
        read_waited    = 0;
        read_timed_out = 1'b0;
      end
      if (read_busy && response_stall_percent > 0) rready = !random_chance(response_stall_percent);
    endfunction

  endclass

endpackage
