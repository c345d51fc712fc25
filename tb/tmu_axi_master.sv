// AXI4-Lite master on clk, following axi_phase
module tmu_axi_master (
  input  logic        clk,
  input  longint      cycle,
  input  logic        axi_phase,
  input  logic        axi_rst_n,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [15:0] s_axi_awaddr,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [15:0] s_axi_araddr,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp
);

  localparam int EDGE_TIMEOUT = 400;
  localparam int RESPONSE_TIMEOUT = 4000;
  localparam realtime DRIVE_DELAY = 0.01;

  int errors = 0;
  int reset_edges = 0;
  longint response_seen_cycle;

  initial begin
    s_axi_awvalid = 0;
    s_axi_awaddr = 0;
    s_axi_wvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_araddr = 0;
    s_axi_rready = 0;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) $display("FAIL axi: %s (cycle %0d)", text, cycle);
  endfunction

  // Ready and valid are low from the second clk edge after axi_rst_n falls
  always @(posedge clk) begin
    if (!axi_rst_n) begin
      if (reset_edges < 1000) reset_edges++;
    end else begin
      reset_edges = 0;
    end
    if (reset_edges >= 3 && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      fail($sformatf("AXI outputs high at clk edge %0d after axi_rst_n fell (awready %b wready %b arready %b bvalid %b rvalid %b, arvalid %b)",
                     reset_edges, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, s_axi_arvalid));
  end

  // Wait for a clk edge that is also an AXI clock edge
  task automatic axi_edge(output bit timed_out);
    int waited = 0;
    timed_out = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > EDGE_TIMEOUT) begin
        timed_out = 1;
        return;
      end
    end while (!axi_phase);
  endtask

  task automatic sync();
    bit timed_out;
    axi_edge(timed_out);
    if (timed_out) fail("axi_phase never rose");
  endtask

  // Inputs change shortly after the edge: Verilator does not order a task's nonblocking
  // writes against the design's flops on the same edge.
  task automatic settle_after_edge();
    #(DRIVE_DELAY);
  endtask

  task automatic drop_all();
    settle_after_edge();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
  endtask

  // Starts on the current edge, which must be an AXI edge (call sync first).
  task automatic write_now(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output longint end_cycle, output bit aborted,
                           input bit abort_on_reset = 1);
    bit address_done = 0;
    bit data_done = 0;
    bit timed_out;
    int waited = 0;
    aborted = 0;
    response = 2'bxx;
    settle_after_edge();
    s_axi_awvalid = 1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_bready = 1;
    forever begin
      bit address_taken;
      bit data_taken;
      axi_edge(timed_out);
      waited++;
      if (!axi_rst_n && abort_on_reset) begin
        drop_all();
        aborted = 1;
        break;
      end
      if (timed_out || waited > RESPONSE_TIMEOUT) begin
        fail($sformatf("write to %04h got no response", address));
        drop_all();
        aborted = 1;
        break;
      end
      address_taken = s_axi_awvalid && s_axi_awready;
      if (!s_axi_bvalid) response_seen_cycle = cycle + 2;
      data_taken = s_axi_wvalid && s_axi_wready;
      if (s_axi_bvalid && s_axi_bready) begin
        if (!(address_done && data_done)) fail($sformatf("write response to %04h before address and data", address));
        response = s_axi_bresp;
        end_cycle = cycle;
        settle_after_edge();
        s_axi_bready = 0;
        break;
      end
      settle_after_edge();
      if (address_taken) begin
        s_axi_awvalid = 0;
        address_done = 1;
      end
      if (data_taken) begin
        s_axi_wvalid = 0;
        data_done = 1;
      end
    end
  endtask

  task automatic read_now(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output longint end_cycle, output bit aborted, input bit abort_on_reset = 1);
    bit address_done = 0;
    bit timed_out;
    int waited = 0;
    aborted = 0;
    data = 'x;
    response = 2'bxx;
    settle_after_edge();
    s_axi_arvalid = 1;
    s_axi_araddr = address;
    s_axi_rready = 1;
    forever begin
      bit address_taken;
      axi_edge(timed_out);
      waited++;
      if (!axi_rst_n && abort_on_reset) begin
        drop_all();
        aborted = 1;
        break;
      end
      if (timed_out || waited > RESPONSE_TIMEOUT) begin
        fail($sformatf("read of %04h got no response", address));
        drop_all();
        aborted = 1;
        break;
      end
      address_taken = s_axi_arvalid && s_axi_arready;
      if (!s_axi_rvalid) response_seen_cycle = cycle + 2;
      if (s_axi_rvalid && s_axi_rready) begin
        if (!address_done) fail($sformatf("read data for %04h before its address", address));
        data = s_axi_rdata;
        response = s_axi_rresp;
        end_cycle = cycle;
        settle_after_edge();
        s_axi_arvalid = 0;
        s_axi_rready = 0;
        break;
      end
      settle_after_edge();
      if (address_taken) begin
        s_axi_arvalid = 0;
        address_done = 1;
      end
    end
  endtask

  // Held responses
  // These drive the channels themselves and leave RREADY or BREADY low once
  // the response is offered, so they must start while the queue below is
  // idle. Queued transfers may run while a response is held.

  task automatic hold_read(input logic [15:0] address);
    bit timed_out;
    int waited = 0;
    sync();
    settle_after_edge();
    s_axi_arvalid = 1;
    s_axi_araddr = address;
    s_axi_rready = 0;
    forever begin
      axi_edge(timed_out);
      waited++;
      if (timed_out || waited > RESPONSE_TIMEOUT) begin
        fail($sformatf("held read of %04h got no response", address));
        drop_all();
        return;
      end
      if (s_axi_rvalid) break;
      if (s_axi_arvalid && s_axi_arready) begin
        settle_after_edge();
        s_axi_arvalid = 0;
      end
    end
  endtask

  task automatic take_read(output logic [31:0] data, output logic [1:0] response);
    bit timed_out;
    int waited = 0;
    data = 'x;
    response = 2'bxx;
    sync();
    settle_after_edge();
    s_axi_rready = 1;
    forever begin
      axi_edge(timed_out);
      waited++;
      if (timed_out || waited > RESPONSE_TIMEOUT) begin
        fail("held read data was never taken");
        drop_all();
        return;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        settle_after_edge();
        s_axi_rready = 0;
        return;
      end
    end
  endtask

  task automatic hold_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    bit timed_out;
    int waited = 0;
    sync();
    settle_after_edge();
    s_axi_awvalid = 1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_bready = 0;
    forever begin
      bit address_taken;
      bit data_taken;
      axi_edge(timed_out);
      waited++;
      if (timed_out || waited > RESPONSE_TIMEOUT) begin
        fail($sformatf("held write to %04h got no response", address));
        drop_all();
        return;
      end
      if (s_axi_bvalid) break;
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      settle_after_edge();
      if (address_taken) s_axi_awvalid = 0;
      if (data_taken) s_axi_wvalid = 0;
    end
  endtask

  task automatic take_write(output logic [1:0] response);
    bit timed_out;
    int waited = 0;
    response = 2'bxx;
    sync();
    settle_after_edge();
    s_axi_bready = 1;
    forever begin
      axi_edge(timed_out);
      waited++;
      if (timed_out || waited > RESPONSE_TIMEOUT) begin
        fail("held write response was never taken");
        drop_all();
        return;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        settle_after_edge();
        s_axi_bready = 0;
        return;
      end
    end
  endtask

  // Transfers are queued and served one at a time by a single process.

  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    bit abort_on_reset;
    bit follow;
  } request_t;

  request_t requests[$];
  int issued = 0;
  int served = 0;
  logic [31:0] read_data[int];
  logic [1:0] responses[int];
  longint begin_cycles[int];
  longint end_cycles[int];
  longint seen_cycles[int];
  bit aborts[int];

  // A request that follows starts on the edge that ended the transfer before
  // it, if it was queued by then, as a master without a gap between transfers.
  initial begin : server
    bit back_to_back = 0;
    forever begin
      request_t request;
      logic [31:0] data;
      logic [1:0] response;
      longint end_cycle;
      bit aborted;
      if (requests.size() == 0) back_to_back = 0;
      while (requests.size() == 0) @(posedge clk);
      request = requests[0];
      if (request.follow && back_to_back) begin
        begin_cycles[served] = end_cycles[served - 1];
      end else begin
        sync();
        begin_cycles[served] = cycle;
      end
      if (request.write) begin
        write_now(request.address, request.data, request.strobe, response, end_cycle, aborted, request.abort_on_reset);
        data = '0;
      end else begin
        read_now(request.address, data, response, end_cycle, aborted, request.abort_on_reset);
      end
      read_data[served] = data;
      responses[served] = response;
      end_cycles[served] = end_cycle;
      seen_cycles[served] = response_seen_cycle;
      aborts[served] = aborted;
      void'(requests.pop_front());
      served++;
      back_to_back = !aborted;
    end
  end

  function automatic int post(bit write, logic [15:0] address, logic [31:0] data = '0, logic [3:0] strobe = 4'hF,
                              bit abort_on_reset = 1, bit follow = 0);
    requests.push_back('{write, address, data, strobe, abort_on_reset, follow});
    return issued++;
  endfunction

  function automatic bit started(int id);
    return begin_cycles.exists(id);
  endfunction

  task automatic wait_done(int id);
    wait (served > id);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                       output logic [1:0] response);
    int id = post(1, address, data, strobe);
    wait (served > id);
    response = responses[id];
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int id = post(0, address);
    wait (served > id);
    data = read_data[id];
    response = responses[id];
  endtask

endmodule
