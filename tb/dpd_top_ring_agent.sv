// ----------------------------------------------------------------------------
// dpd_top_ring_agent.sv : ring packet driver and forwarding monitor
// ----------------------------------------------------------------------------
module dpd_top_ring_agent (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_frame,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_frame
);
  timeunit 1ns;
  timeprecision 1fs;

  import dpd_top_env_pkg::*;

  localparam int LATENCY = 8;

  typedef struct {
    bit         frame;
    logic [7:0] data;
    int         packet;
  } byte_t;

  typedef enum int {ROLE_PLAIN, ROLE_COMMAND, ROLE_DATA} role_t;

  typedef struct {
    bit         frame;
    logic [7:0] data;
    bit         forwarded;
    role_t      role;
    int         packet;
    int         index;
  } sample_t;

  typedef struct {
    bit           write;
    logic [7:0]   command;
    ring_status_t status;
    logic [31:0]  data;
  } answer_t;

  byte_t        stream [$];
  sample_t      history [longint];
  answer_t      answers [int];
  ring_status_t results [int];
  logic [31:0]  result_data [int];
  longint       sent_edge [int];

  longint       edge_count;
  int           next_packet;
  int           driving_packet;

  // The node's reset is released through a two-stage synchronizer, so it
  // ends two edges after the port rises; its output is idle from three
  // edges after assertion until eight cycles after that end.
  bit           in_reset;
  int           release_count;
  longint       reset_edge;
  longint       idle_until;

  // input parser
  int           parse_count;
  int           parse_packet;
  longint       parse_edges [8];
  logic [7:0]   parse_bytes [8];

  initial begin
    ring_in_data   = '0;
    ring_in_frame  = 0;
    edge_count     = 0;
    next_packet    = 0;
    driving_packet = -1;
    in_reset       = 1;
    reset_edge     = 1;
    idle_until     = 1 << 60;
    parse_count    = 8;
    parse_packet   = -1;
    release_count  = 0;
  end

  // ==========================================================================
  // Input side
  // ==========================================================================
  function automatic void parse(longint now, bit frame, logic [7:0] data, int packet);
    if (frame) begin
      parse_count  = 0;
      parse_packet = packet;
    end
    if (parse_count >= 8) return;
    parse_edges[parse_count] = now;
    parse_bytes[parse_count] = data;
    parse_count++;
    if (parse_count == 8 && parse_bytes[0] == NODE_ADDRESS) begin
      answer_t answer;
      answer.write   = parse_bytes[1][0];
      answer.command = parse_bytes[1];
      answer.status  = RING_LOST;
      answer.data    = '0;
      answers[parse_packet] = answer;
      history[parse_edges[1]].role   = ROLE_COMMAND;
      history[parse_edges[1]].packet = parse_packet;
      for (int index = 4; index < 8; index++) begin
        history[parse_edges[index]].role   = ROLE_DATA;
        history[parse_edges[index]].packet = parse_packet;
        history[parse_edges[index]].index  = index;
      end
    end
  endfunction

  // ==========================================================================
  // Output side
  // ==========================================================================
  function automatic void check_output(longint now);
    sample_t source;
    if (in_reset || (now >= reset_edge + 3 && now <= idle_until)) begin
      if (now >= reset_edge + 3 && (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00))
        fail($sformatf("ring: output %b/%h at ring edge %0d, idle expected in reset",
                       ring_out_frame, ring_out_data, now));
      return;
    end
    if (now < reset_edge + 3) return;
    if (!history.exists(now - LATENCY)) return;
    source = history[now - LATENCY];
    if (!source.forwarded) begin
      if (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00)
        fail($sformatf("ring: output %b/%h at ring edge %0d forwards a byte taken in reset",
                       ring_out_frame, ring_out_data, now));
      return;
    end
    if (ring_out_frame !== source.frame)
      fail($sformatf("ring: frame %b at ring edge %0d, sent %b eight cycles before",
                     ring_out_frame, now, source.frame));
    case (source.role)
      ROLE_COMMAND: begin
        answer_t answer;
        answer = answers[source.packet];
        if (ring_out_data === (source.data | 8'h80)) begin
          answer.status = RING_DONE;
        end else if (ring_out_data === (source.data | 8'h40)) begin
          answer.status = RING_REFUSED;
        end else begin
          fail($sformatf("ring: command byte %h at ring edge %0d, sent %h", ring_out_data, now, source.data));
        end
        answers[source.packet] = answer;
      end
      ROLE_DATA: begin
        answer_t answer;
        answer = answers[source.packet];
        if (answer.status == RING_DONE && !answer.write) begin
          answer.data[8*(source.index-4) +: 8] = ring_out_data;
        end else if (ring_out_data !== source.data) begin
          fail($sformatf("ring: data byte %0d %h at ring edge %0d, sent %h",
                         source.index, ring_out_data, now, source.data));
        end
        answers[source.packet] = answer;
        if (source.index == 7) begin
          results[source.packet]     = answer.status;
          result_data[source.packet] = answer.data;
        end
      end
      default: begin
        if (ring_out_data !== source.data)
          fail($sformatf("ring: byte %h at ring edge %0d, sent %h eight cycles before",
                         ring_out_data, now, source.data));
      end
    endcase
  endfunction

  always @(posedge clk_ring) begin
    sample_t sample;
    byte_t next;

    edge_count++;
    if (!rst_ring_n) begin
      if (!in_reset) begin
        in_reset   = 1;
        reset_edge = edge_count;
        idle_until = 1 << 60;
      end
      release_count = 0;
    end else if (in_reset) begin
      release_count++;
      if (release_count > 2) begin
        in_reset   = 0;
        idle_until = edge_count + LATENCY - 1;
      end
    end

    sample.frame     = ring_in_frame;
    sample.data      = ring_in_data;
    sample.forwarded = !in_reset;
    sample.role      = ROLE_PLAIN;
    sample.packet    = driving_packet;
    sample.index     = 0;
    history[edge_count] = sample;
    if (in_reset) parse_count = 8;
    else parse(edge_count, ring_in_frame, ring_in_data, driving_packet);
    if (driving_packet >= 0 && ring_in_frame) sent_edge[driving_packet] = edge_count;

    check_output(edge_count);
    history.delete(edge_count - 2 * LATENCY);

    if (stream.size() > 0) begin
      next = stream.pop_front();
    end else begin
      next.frame  = 0;
      next.data   = 8'($urandom);
      next.packet = -1;
    end
    ring_in_frame  <= next.frame;
    ring_in_data   <= next.data;
    driving_packet <= next.frame ? next.packet : -1;
  end

  // ==========================================================================
  // Packets
  // ==========================================================================
  function automatic void push_byte(bit frame, logic [7:0] data, int packet);
    byte_t item;
    item.frame  = frame;
    item.data   = data;
    item.packet = packet;
    stream.push_back(item);
  endfunction

  function automatic void push_filler(int count);
    repeat (count) push_byte(0, 8'($urandom), -1);
  endfunction

  function automatic int push_packet(logic [7:0] node, bit write, logic [15:0] address,
                                     logic [31:0] data, int gap);
    int packet;
    packet = next_packet++;
    push_byte(1, node, packet);
    push_byte(0, {7'b0, write}, packet);
    push_byte(0, address[15:8], packet);
    push_byte(0, address[7:0], packet);
    for (int index = 0; index < 4; index++) push_byte(0, data[8*index +: 8], packet);
    push_filler(gap);
    return packet;
  endfunction

  // Waits for the answer of one packet; a packet that meets a reset of the
  // node has none and comes back as lost.
  task automatic wait_answer(input int packet, output ring_status_t status, output logic [31:0] data);
    forever begin
      @(posedge clk_ring);
      if (results.exists(packet)) begin
        status = results[packet];
        data   = result_data[packet];
        results.delete(packet);
        result_data.delete(packet);
        answers.delete(packet);
        return;
      end
      if (sent_edge.exists(packet) && edge_count > sent_edge[packet] + 2 * LATENCY + 4) begin
        status = RING_LOST;
        data   = '0;
        answers.delete(packet);
        return;
      end
    end
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output ring_status_t status, output logic [31:0] read_data, input int gap);
    int packet;
    packet = push_packet(NODE_ADDRESS, write, address, write ? data : $urandom, gap);
    wait_answer(packet, status, read_data);
    if (status == RING_DONE && write && address >= REG_SCHEDULE && address < REG_SCHEDULE + 16'h800) begin
      schedule_word[(address - REG_SCHEDULE) >> 8][address[7:0]]  = data;
      schedule_known[(address - REG_SCHEDULE) >> 8][address[7:0]] = 1;
    end
  endtask

  // ==========================================================================
  // Register requests
  // ==========================================================================
  // One server process makes every access, so that the packet tasks have a
  // single call site; tests post requests and wait for their outcome.
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    int          attempts;
    int          gap;
  } request_t;

  request_t     requests [$];
  int           posted;
  bit           serving = 0;
  ring_status_t request_status [int];
  logic [31:0]  request_data [int];
  bit           request_done [int];

  initial begin
    int           request_index;
    request_t     request;
    ring_status_t status;
    logic [31:0]  data;
    posted        = 0;
    request_index = 0;
    forever begin
      wait (requests.size() > 0);
      serving = 1;
      request = requests.pop_front();
      status  = RING_LOST;
      for (int attempt = 0; attempt < request.attempts; attempt++) begin
        access(request.write, request.address, request.data, status, data, request.gap);
        if (status != RING_REFUSED) break;
      end
      request_status[request_index] = status;
      request_data[request_index]   = data;
      request_done[request_index]   = 1;
      request_index++;
      serving = 0;
    end
  end

  function automatic int post(bit write, logic [15:0] address, logic [31:0] data,
                              int attempts = 8, int gap = 8);
    request_t request;
    request.write    = write;
    request.address  = address;
    request.data     = data;
    request.attempts = attempts;
    request.gap      = gap;
    requests.push_back(request);
    return posted++;
  endfunction

  task automatic wait_request(input int index, output ring_status_t status, output logic [31:0] data);
    wait (request_done.exists(index));
    status = request_status[index];
    data   = request_data[index];
    request_done.delete(index);
    request_status.delete(index);
    request_data.delete(index);
  endtask

  // a single attempt, which may be refused
  task automatic try_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output ring_status_t status, output logic [31:0] read_data, input int gap = 8);
    wait_request(post(write, address, data, 1, gap), status, read_data);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    ring_status_t status;
    logic [31:0] ignored;
    wait_request(post(1, address, data), status, ignored);
    if (status != RING_DONE) fail($sformatf("ring: write of %h to %h not done (%s)", data, address, status.name()));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    ring_status_t status;
    wait_request(post(0, address, '0), status, data);
    if (status != RING_DONE) begin
      fail($sformatf("ring: read of %h not done (%s)", address, status.name()));
      data = 'x;
    end
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("ring: register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic wait_idle();
    while (stream.size() > 0 || requests.size() > 0 || serving) @(posedge clk_ring);
    repeat (2 * LATENCY) @(posedge clk_ring);
  endtask

endmodule
