module tb_scoreboard;
  import fold_pkg::*;

  localparam int LANES = 4;
  localparam int WINDOW = 2 * LANES + 3;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic                  core_reset;
  logic [6:0]            generation;
  logic                  request_valid;
  logic [63:0]           request_data;
  logic                  request_ready;
  logic                  job_valid;
  logic [15:0]           job_id;
  logic [127:0]          job_pages;
  logic                  job_pages_per_wordline;
  logic                  job_ready;
  logic                  query_valid;
  logic [15:0]           query_tag;
  logic                  query_done;
  logic                  query_accept;
  logic                  query_hold;
  logic [11:0]           query_seq;
  logic                  query_wordline_last;
  logic                  load_done_valid;
  logic [8:0]            load_done_tag;
  logic                  load_done_error;
  logic                  chan_reset_seen;
  logic [LANES-1:0]      done_valid;
  logic [LANES*9-1:0]    done_tag;
  logic [LANES-1:0]      done_failed;
  logic                  streamed_valid;
  logic                  status_valid;
  logic [15:0]           status_id;
  logic [15:0]           status_failed;
  logic                  status_taken;

  fold_scoreboard #(.NUM_LANES(LANES)) dut (
    .scan_enable       (1'b0),
    .chan_reset_synced (1'b0),
    .*
  );

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // jobs as the bench numbers them since the last reset
  int          job_count;
  int          job_base [40];
  logic        job_four [40];
  logic [31:0] job_address [40][4];
  logic [15:0] job_identifier [40];

  function automatic int codewords_of(input int job);
    return job_four[job] ? 16 : 12;
  endfunction

  function automatic int job_of(input int k);
    for (int job = 0; job < job_count; job++) begin
      if (k >= job_base[job] && k < job_base[job] + codewords_of(job)) begin
        return job;
      end
    end
    return -1;
  endfunction

  function automatic logic [15:0] tag_of(input logic [6:0] gen, input int k);
    int job;
    job = job_of(k);
    return {gen, 5'(job % 32), 4'(k - job_base[job])};
  endfunction

  function automatic logic [31:0] address_of(input int k);
    int job;
    job = job_of(k);
    return job_address[job][(k - job_base[job]) / 4];
  endfunction

  int jobs_taken;
  always @(posedge clk) begin
    if (core_reset) begin
      jobs_taken <= 0;
    end else if (job_valid && job_ready) begin
      jobs_taken <= jobs_taken + 1;
    end
  end

  // request log
  logic [63:0] requests [$];
  logic        ready_enable;

  always @(posedge clk) begin
    if (request_valid && request_ready) begin
      requests.push_back(request_data);
      if (request_data[45:32] != 14'd0) begin
        fail("request bits 45:32 not zero");
      end
    end
  end

  always @(posedge clk) begin
    request_ready <= ready_enable;
  end

  // stable request until taken
  logic        held_valid;
  logic [63:0] held_data;
  always @(posedge clk) begin
    if (core_reset) begin
      held_valid <= 1'b0;
    end else begin
      if (held_valid && (!request_valid || request_data != held_data)) begin
        fail("request changed or dropped before it was taken");
      end
      held_valid <= request_valid && !request_ready;
      held_data <= request_data;
    end
  end

  task automatic reset_dut(input logic [6:0] gen);
    core_reset = 1'b1;
    generation = gen;
    repeat (6) @(negedge clk);
    requests.delete();
    job_count = 0;
    core_reset = 1'b0;
    @(negedge clk);
  endtask

  task automatic send_job(input logic [15:0] identifier, input logic four);
    int job;
    int waited;
    job = job_count;
    job_four[job] = four;
    job_identifier[job] = identifier;
    job_base[job] = job == 0 ? 0 : job_base[job - 1] + codewords_of(job - 1);
    for (int page = 0; page < 4; page++) begin
      job_address[job][page] = 32'hA000_0000 + 32'(job * 16 + page) + 32'(identifier) * 32'h100;
    end
    job_valid = 1'b1;
    job_id = identifier;
    job_pages = {job_address[job][3], job_address[job][2], job_address[job][1], job_address[job][0]};
    job_pages_per_wordline = four;
    waited = 0;
    while (!job_ready) begin
      waited++;
      if (waited > 2000) begin
        fail($sformatf("job %0d never accepted", job));
        break;
      end
      @(negedge clk);
    end
    @(negedge clk);
    job_valid = 1'b0;
    job_count++;
  endtask

  task automatic next_request(output logic [63:0] request, input int timeout);
    int waited;
    waited = 0;
    while (requests.size() == 0 && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (requests.size() == 0) begin
      request = '1;
    end else begin
      request = requests.pop_front();
    end
  endtask

  task automatic expect_sense(input int job, input int page, input logic [6:0] gen);
    logic [63:0] request;
    logic [63:0] expected;
    expected = {REQUEST_SENSE, gen, 5'(job % 32), 2'(page), 2'd0, 14'd0, job_address[job][page]};
    next_request(request, 400);
    if (request != expected) begin
      fail($sformatf("expected sense job %0d page %0d %h, got %h", job, page, expected, request));
    end
  endtask

  task automatic expect_transfer(input int k, input logic [6:0] gen);
    logic [63:0] request;
    logic [63:0] expected;
    expected = {REQUEST_TRANSFER, tag_of(gen, k), 14'd0, address_of(k)};
    next_request(request, 400);
    if (request != expected) begin
      fail($sformatf("expected transfer k %0d %h, got %h", k, expected, request));
    end
  endtask

  task automatic expect_quiet(input int cycles);
    repeat (cycles) @(negedge clk);
    if (requests.size() != 0) begin
      fail($sformatf("unexpected request %h", requests[0]));
      requests.delete();
    end
  endtask

  typedef enum {DROP, ACCEPT, HOLD} answer_t;

  task automatic query(input logic [6:0] gen, input int k, input answer_t expected, input logic last = 1'b0);
    query_valid = 1'b1;
    query_tag = tag_of(gen, k);
    @(negedge clk);
    query_valid = 1'b0;
    if (!query_done) begin
      fail($sformatf("query k %0d not answered", k));
    end
    case (expected)
      ACCEPT: begin
        if (!query_accept || query_hold) fail($sformatf("query k %0d: expected accept", k));
        if (query_seq != 12'(k)) fail($sformatf("query k %0d: seq %0d", k, query_seq));
        if (query_wordline_last != last) fail($sformatf("query k %0d: wordline_last %b", k, query_wordline_last));
      end
      HOLD: begin
        if (query_accept || !query_hold) fail($sformatf("query k %0d: expected hold", k));
      end
      default: begin
        if (query_accept || query_hold) fail($sformatf("query k %0d: expected drop", k));
      end
    endcase
  endtask

  task automatic load_done(input logic [6:0] gen, input int k, input logic error);
    load_done_valid = 1'b1;
    load_done_tag = 9'(tag_of(gen, k));
    load_done_error = error;
    @(negedge clk);
    load_done_valid = 1'b0;
  endtask

  // up to one codeword per lane in one cycle, -1 for none
  task automatic lanes_done(input logic [6:0] gen, input int k [LANES], input logic [LANES-1:0] failed);
    for (int lane = 0; lane < LANES; lane++) begin
      done_valid[lane] = k[lane] >= 0;
      done_tag[lane*9 +: 9] = k[lane] >= 0 ? 9'(tag_of(gen, k[lane])) : 9'd0;
      done_failed[lane] = failed[lane];
    end
    @(negedge clk);
    done_valid = '0;
    // a lane finishes at most once per decode
    repeat (LANES + 2) @(negedge clk);
  endtask

  task automatic stream(input logic [6:0] gen, input int k);
    streamed_valid = 1'b1;
    @(negedge clk);
    streamed_valid = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  task automatic expect_status(input logic [15:0] identifier, input logic [15:0] failed);
    int waited;
    waited = 0;
    while (!status_valid && waited < 50) begin
      @(negedge clk);
      waited++;
    end
    if (!status_valid) begin
      fail("no status");
      return;
    end
    if (status_id != identifier || status_failed != failed) begin
      fail($sformatf("status %h/%h, expected %h/%h", status_id, status_failed, identifier, failed));
    end
    repeat (3) @(negedge clk);
    status_taken = 1'b1;
    @(negedge clk);
    status_taken = 1'b0;
    @(negedge clk);
    if (status_valid) begin
      fail("status still valid after taken");
    end
  endtask

  task automatic complete(input logic [6:0] gen, input int k, input int lane, input logic failed);
    int none [LANES];
    none = '{default: -1};
    none[lane] = k;
    load_done(gen, k, 1'b0);
    lanes_done(gen, none, LANES'(failed) << lane);
  endtask

  // no unknown value on control outputs after reset
  always @(posedge clk) begin
    if (!core_reset) begin
      if ($isunknown({request_valid, job_ready, query_done, query_accept, query_hold, status_valid})) fail("unknown control output");
      if (request_valid && $isunknown(request_data)) fail("unknown request data");
      if (query_accept && $isunknown({query_seq, query_wordline_last})) fail("unknown query answer");
      if (status_valid && $isunknown({status_id, status_failed})) fail("unknown status");
    end
  end

  initial begin
    int lanes [LANES];
    logic [15:0] extra_id;

    core_reset = 1'b1;
    generation = 7'd5;
    ready_enable = 1'b0;
    job_valid = 1'b0;
    job_id = '0;
    job_pages = '0;
    job_pages_per_wordline = 1'b0;
    query_valid = 1'b0;
    query_tag = '0;
    load_done_valid = 1'b0;
    load_done_tag = '0;
    load_done_error = 1'b0;
    chan_reset_seen = 1'b0;
    done_valid = '0;
    done_tag = '0;
    done_failed = '0;
    streamed_valid = 1'b0;
    status_taken = 1'b0;

    // acceptance and request order
    reset_dut(7'd5);
    send_job(16'h1111, 1'b0);
    send_job(16'h2222, 1'b1);
    for (int job = 2; job < 6; job++) begin
      send_job(16'h3000 + 16'(job), 1'b1);
    end
    repeat (20) @(negedge clk);
    if (requests.size() != 0) fail("request taken while ready was low");
    ready_enable = 1'b1;
    for (int job = 0; job < 6; job++) begin
      for (int page = 0; page < (job_four[job] ? 4 : 3); page++) begin
        expect_sense(job, page, 7'd5);
      end
    end
    for (int k = 0; k < TRANSFER_WINDOW; k++) begin
      expect_transfer(k, 7'd5);
    end
    expect_quiet(300);
    $display("done: acceptance, sense before transfer, transfer window of %0d", TRANSFER_WINDOW);

    // answers and the loading window
    query(7'd4, 0, DROP);
    query(7'd5, WINDOW, HOLD);
    query(7'd5, WINDOW - 1, ACCEPT);
    query_valid = 1'b1;
    query_tag = tag_of(7'd5, 9);
    @(negedge clk);
    if (!query_done || !query_accept) fail("first of two back-to-back queries not accepted");
    @(negedge clk);
    query_valid = 1'b0;
    if (!query_done || query_accept || query_hold) fail("second back-to-back query not dropped");
    query(7'd5, WINDOW - 1, DROP);
    query(7'd5, TRANSFER_WINDOW + 6, DROP);
    $display("done: accept, hold, drop on generation, state and repeat");

    // errored load goes back ahead of higher k
    query(7'd5, 0, ACCEPT);
    load_done(7'd5, 0, 1'b0);
    query(7'd5, 1, ACCEPT);
    load_done(7'd5, 1, 1'b1);
    expect_transfer(1, 7'd5);
    expect_quiet(100);
    lanes = '{-1, -1, 0, -1};
    lanes_done(7'd5, lanes, '0);
    stream(7'd5, 0);
    expect_transfer(TRANSFER_WINDOW, 7'd5);
    query(7'd5, 11, ACCEPT, 1'b1);
    query(7'd5, 12, HOLD);
    $display("done: re-request after an errored load, window moves with e");

    // lanes finishing together
    for (int k = 1; k < 9; k++) begin
      query(7'd5, k, ACCEPT);
    end
    for (int k = 1; k < 12; k++) begin
      load_done(7'd5, k, 1'b0);
    end
    lanes = '{1, 2, -1, -1};
    lanes_done(7'd5, lanes, 4'b0010);
    lanes = '{3, 4, 5, 6};
    lanes_done(7'd5, lanes, 4'b0010);
    lanes = '{7, 8, -1, 9};
    lanes_done(7'd5, lanes, 4'b1000);
    lanes = '{-1, 10, 11, -1};
    lanes_done(7'd5, lanes, 4'b0000);
    for (int k = 1; k < 12; k++) begin
      if (status_valid) fail("status before the wordline left");
      stream(7'd5, k);
      expect_transfer(TRANSFER_WINDOW + k, 7'd5);
    end
    expect_status(16'h1111, 16'h0214);
    $display("done: several lanes done in one cycle, status mask and id");

    // channel reset
    query(7'd5, 12, ACCEPT);
    query(7'd5, 13, ACCEPT);
    load_done(7'd5, 13, 1'b0);
    query(7'd5, 16, ACCEPT);
    expect_quiet(20);
    chan_reset_seen = 1'b1;
    generation = 7'd6;
    repeat (3) @(negedge clk);
    load_done(7'd5, 16, 1'b0);
    repeat (30) @(negedge clk);
    if (requests.size() != 0) fail("request during channel reset");
    chan_reset_seen = 1'b0;
    for (int job = 1; job < 6; job++) begin
      for (int page = 0; page < 4; page++) begin
        expect_sense(job, page, 7'd6);
      end
    end
    for (int k = 12; k < 12 + TRANSFER_WINDOW; k++) begin
      if (k != 13 && k != 16) begin
        expect_transfer(k, 7'd6);
      end
    end
    expect_quiet(200);
    query(7'd5, 14, DROP);
    query(7'd6, 14, ACCEPT);
    $display("done: channel reset re-senses pages and re-requests in order");

    // generation change alone
    generation = 7'd7;
    expect_transfer(12, 7'd7);
    for (int k = 15; k < 12 + TRANSFER_WINDOW; k++) begin
      if (k != 16) begin
        expect_transfer(k, 7'd7);
      end
    end
    expect_quiet(100);
    $display("done: generation change re-requests");

    // ring of 32 entries
    reset_dut(7'd9);
    for (int job = 0; job < 32; job++) begin
      send_job(16'h4000 + 16'(job), 1'b0);
    end
    extra_id = 16'h4ABC;
    job_valid = 1'b1;
    job_id = extra_id;
    job_pages = '0;
    job_pages_per_wordline = 1'b0;
    begin
      int waited;
      waited = 0;
      while (requests.size() < 96 + 12 && waited < 3000) begin
        @(negedge clk);
        waited++;
        if (job_ready) fail("job ready with 32 entries in use");
      end
    end
    for (int k = 0; k < 12; k++) begin
      query(7'd9, k, ACCEPT, k == 11);
      complete(7'd9, k, k % LANES, 1'b0);
      stream(7'd9, k);
    end
    expect_status(16'h4000, 16'h0000);
    begin
      int waited;
      waited = 0;
      while (jobs_taken != 33 && waited < 20) begin
        @(negedge clk);
        waited++;
      end
      job_valid = 1'b0;
      if (jobs_taken != 33) fail("entry not freed after status");
    end
    $display("done: ring of 32 entries, freed by status");

    repeat (10) @(negedge clk);
    if (errors == 0) begin
      $display("PASS tb_scoreboard");
    end else begin
      $display("FAIL tb_scoreboard: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL tb_scoreboard: time-out");
    $finish;
  end

endmodule
