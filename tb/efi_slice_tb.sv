// E-field imaging slice testbench

`timescale 1ns/1ps

module efi_slice_tb;

  // Register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_INT_LEN = 16'h0008;
  localparam logic [15:0] ADDR_CMD = 16'h000C;
  localparam logic [15:0] ADDR_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_ERROR = 16'h0014;
  localparam logic [15:0] ADDR_FRAME_COUNT = 16'h0018;
  localparam logic [15:0] ADDR_IMAGE_COUNT = 16'h001C;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0020;
  localparam logic [15:0] ADDR_BAD_FRAME_COUNT = 16'h0024;
  localparam logic [15:0] ADDR_MASK = 16'h0040;
  localparam logic [15:0] ADDR_COEF = 16'h2000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Register fields
  localparam int CMD_SWAP = 0;
  localparam int CMD_MASK_COMMIT = 1;
  localparam int CMD_CORE_RESET = 2;
  localparam int ST_SWAP_PENDING = 0;
  localparam int ST_MASK_PENDING = 1;
  localparam int ST_CORE_RESET_BUSY = 2;
  localparam int ST_ACTIVE_SET = 3;
  localparam int ST_SYNCED = 4;
  localparam int ST_DUMP_BUSY = 5;
  localparam int ERR_LOSS_OF_SYNC = 0;
  localparam int ERR_OVERRUN = 1;
  localparam int ERR_SATURATION = 2;
  localparam int ERR_CLIP = 3;
  localparam int ERR_SHORT_FRAME = 4;
  localparam int ERR_LONG_FRAME = 5;

  // Sizes and vector sets
  localparam int BEATS = 64;
  localparam int PIXELS = 1024;
  localparam int PAIRS = 512;
  localparam int POOL = 8;
  localparam int SETS = 7;
  localparam int MASKS = 2;
  localparam int SET_A = 0;
  localparam int SET_B = 1;
  localparam int SET_C = 2;
  localparam int SET_D = 3;
  localparam int SET_E = 4;
  localparam int SET_F = 5;
  localparam int SET_G = 6;
  localparam int UNKNOWN = -1;
  localparam int RING = 4;
  localparam int MAX_ERRORS = 20;

  // Ports
  logic core_clk = 1'b0;

  // rst_n starts high so that the first reset gives it a falling edge, which
  // sets the reset synchronizers at once, as their level-sensitive set does in
  // silicon. Held low from time zero, it would leave them in the random start
  // state until their first clock edge.
  logic rst_n = 1'b1;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [1:0] m_axis_tuser;
  logic m_axis_tready = 1'b1;
  logic [15:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [15:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic sync_in = 1'b0;

  efi_slice dut (
    .core_clk,
    .rst_n,
    .test_mode,
    .scan_en,
    .scan_in,
    .scan_out,
    .s_axis_tdata,
    .s_axis_tvalid,
    .s_axis_tlast,
    .s_axis_tready,
    .m_axis_tdata,
    .m_axis_tvalid,
    .m_axis_tlast,
    .m_axis_tuser,
    .m_axis_tready,
    .s_axil_awaddr,
    .s_axil_awvalid,
    .s_axil_awready,
    .s_axil_wdata,
    .s_axil_wstrb,
    .s_axil_wvalid,
    .s_axil_wready,
    .s_axil_bresp,
    .s_axil_bvalid,
    .s_axil_bready,
    .s_axil_araddr,
    .s_axil_arvalid,
    .s_axil_arready,
    .s_axil_rdata,
    .s_axil_rresp,
    .s_axil_rvalid,
    .s_axil_rready,
    .sync_in
  );

  // ---------------------------------------------------------------------------
  // Clock, cycle count, messages

  real period_ns = 0.714;
  longint cycle = 0;
  string test_name = "bench";
  int errors = 0;
  int checks = 0;

  // Count the edge before raising the clock, so every process woken by the
  // edge sees its own cycle number.
  initial begin : clock_generator
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  function automatic void bench_end();
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d %s: %s", cycle, test_name, message);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      bench_end();
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers, from an own generator so that a seed repeats on every simulator

  int unsigned rand_state = 32'h2545_f491;

  function automatic int unsigned rand32();
    rand_state = rand_state ^ (rand_state << 13);
    rand_state = rand_state ^ (rand_state >> 17);
    rand_state = rand_state ^ (rand_state << 5);
    return rand_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % unsigned'(high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Vectors from the model

  logic [63:0] frame_beats [POOL][BEATS];
  logic [31:0] coef_lanes [SETS][4 * PAIRS];
  logic [31:0] mask_words [MASKS][8];
  logic [95:0] stokes_values [POOL * SETS * MASKS][PIXELS];
  bit stokes_loaded [POOL * SETS * MASKS];
  bit clip_table [SETS][MASKS][POOL];

  function automatic string set_letter(int set);
    case (set)
      SET_A: return "a";
      SET_B: return "b";
      SET_C: return "c";
      SET_D: return "d";
      SET_E: return "e";
      SET_F: return "f";
      default: return "g";
    endcase
  endfunction

  task automatic load_vectors();
    logic [63:0] beats [BEATS];
    logic [31:0] lanes [4 * PAIRS];
    logic [31:0] words [8];
    logic [0:0] flags [POOL];
    for (int frame = 0; frame < POOL; frame++) begin
      $readmemh($sformatf("tests/cases/frames/frame_%02d.hex", frame), beats);
      for (int beat = 0; beat < BEATS; beat++) begin
        frame_beats[frame][beat] = beats[beat];
      end
    end
    for (int set = 0; set < SETS; set++) begin
      $readmemh($sformatf("tests/cases/coef/coef_%s_lanes.hex", set_letter(set)), lanes);
      for (int index = 0; index < 4 * PAIRS; index++) begin
        coef_lanes[set][index] = lanes[index];
      end
      for (int mask = 0; mask < MASKS; mask++) begin
        $readmemh($sformatf("tests/cases/stokes/clip_%s_%0d.hex", set_letter(set), mask), flags);
        for (int frame = 0; frame < POOL; frame++) begin
          clip_table[set][mask][frame] = flags[frame][0];
        end
      end
    end
    for (int mask = 0; mask < MASKS; mask++) begin
      $readmemh($sformatf("tests/cases/mask/mask_%0d.hex", mask), words);
      for (int word = 0; word < 8; word++) begin
        mask_words[mask][word] = words[word];
      end
    end
    for (int key = 0; key < POOL * SETS * MASKS; key++) begin
      stokes_loaded[key] = 1'b0;
    end
  endtask

  function automatic int stokes_key(int frame, int set, int mask);
    return (frame * SETS + set) * MASKS + mask;
  endfunction

  // Read a Stokes file on first use
  task automatic need_stokes(int frame, int set, int mask);
    logic [95:0] values [PIXELS];
    int key = stokes_key(frame, set, mask);
    if (!stokes_loaded[key]) begin
      $readmemh($sformatf("tests/cases/stokes/s_%02d_%s_%0d.hex", frame, set_letter(set), mask), values);
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        stokes_values[key][pixel] = values[pixel];
      end
      stokes_loaded[key] = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset state and the ctrl clock phase

  // The bench releases rst_n between edges. E0 is the next rising edge, and
  // ctrl_clk rises on the odd edges from E3 on.
  longint release_cycle = -1;
  int reset_epoch = 0;

  function automatic bit ctrl_edge_now();
    return release_cycle >= 0 && cycle >= release_cycle + 3 && ((cycle - release_cycle) % 2) == 1;
  endfunction

  function automatic longint edge_number();
    return release_cycle < 0 ? -1 : cycle - release_cycle;
  endfunction

  // ---------------------------------------------------------------------------
  // AXI4-Lite master

  int axil_timeout = 400;
  int axil_ready_delay = 0;
  longint write_taken_cycle = 0;

  task automatic next_ctrl_edge();
    int waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
      if (waited > 4 * axil_timeout) begin
        fail("no ctrl_clk edge: reset never released");
        bench_end();
      end
    end while (!ctrl_edge_now());
  endtask

  // Delay a response ready at random
  function automatic logic response_ready(int waited);
    if (axil_ready_delay == 0) begin
      return 1'b1;
    end
    return waited >= rand_range(0, axil_ready_delay);
  endfunction

  // One process drives the bus. With the handshake inlined at every call
  // site, the simulator's build took five times as long.
  localparam int ACCESS_WRITE = 1;
  localparam int ACCESS_READ = 2;

  int access_kind = 0;
  logic [15:0] access_write_address = '0;
  logic [31:0] access_write_data = '0;
  logic [3:0] access_strobe = '0;
  logic [15:0] access_read_address = '0;
  logic [1:0] access_write_response = '0;
  logic [1:0] access_read_response = '0;
  logic [31:0] access_read_data = '0;

  task automatic serve_access();
    int epoch = reset_epoch;
    int waited = 0;
    int write_wait = 0;
    int read_wait = 0;
    bit do_write = (access_kind & ACCESS_WRITE) != 0;
    bit do_read = (access_kind & ACCESS_READ) != 0;
    bit address_done = !do_write;
    bit data_done = !do_write;
    bit write_done = !do_write;
    bit read_taken = !do_read;
    bit read_done = !do_read;
    access_write_response = 2'bxx;
    access_read_response = 2'bxx;
    access_read_data = 'x;
    if (do_write) begin
      s_axil_awaddr = access_write_address;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = access_write_data;
      s_axil_wstrb = access_strobe;
      s_axil_wvalid = 1'b1;
      s_axil_bready = response_ready(0);
    end
    if (do_read) begin
      s_axil_araddr = access_read_address;
      s_axil_arvalid = 1'b1;
      s_axil_rready = response_ready(0);
    end
    while (!(write_done && read_done)) begin
      next_ctrl_edge();
      if (epoch != reset_epoch) begin
        break;
      end
      if (s_axil_bvalid && !(address_done && data_done)) begin
        fail($sformatf("write %h: bvalid before the address and data were taken", access_write_address));
      end
      if (s_axil_rvalid && !read_taken) begin
        fail($sformatf("read %h: rvalid before the address was taken", access_read_address));
      end
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1'b1;
        write_taken_cycle = cycle;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1'b1;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        read_taken = 1'b1;
      end
      if (s_axil_bvalid) begin
        write_wait++;
      end
      if (s_axil_rvalid) begin
        read_wait++;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        write_done = 1'b1;
        access_write_response = s_axil_bresp;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        read_done = 1'b1;
        access_read_data = s_axil_rdata;
        access_read_response = s_axil_rresp;
      end
      @(negedge core_clk);
      if (address_done && do_write) begin
        s_axil_awvalid = 1'b0;
      end
      if (data_done && do_write) begin
        s_axil_wvalid = 1'b0;
      end
      if (read_taken && do_read) begin
        s_axil_arvalid = 1'b0;
      end
      if (do_write) begin
        s_axil_bready = !write_done && response_ready(write_wait);
      end
      if (do_read) begin
        s_axil_rready = !read_done && response_ready(read_wait);
      end
      waited++;
      if (waited > axil_timeout) begin
        fail($sformatf("AXI4-Lite access (write %h, read %h) timed out", access_write_address, access_read_address));
        bench_end();
      end
    end
    if (do_write) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b0;
    end
    if (do_read) begin
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b0;
    end
  endtask

  initial begin : axil_server
    forever begin
      @(negedge core_clk);
      if (access_kind != 0) begin
        serve_access();
        access_kind = 0;
      end
    end
  end

  task automatic axil_access(int kind);
    access_kind = kind;
    while (access_kind != 0) begin
      @(negedge core_clk);
    end
  endtask

  task automatic axil_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    access_write_address = address;
    access_write_data = data;
    access_strobe = strobe;
    axil_access(ACCESS_WRITE);
    response = access_write_response;
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    access_read_address = address;
    axil_access(ACCESS_READ);
    data = access_read_data;
    response = access_read_response;
  endtask

  // Present a write and a read in the same ctrl cycle
  task automatic axil_write_read(input logic [15:0] write_address, input logic [31:0] write_data,
                                 input logic [15:0] read_address, output logic [1:0] write_response,
                                 output logic [31:0] read_data, output logic [1:0] read_response);
    access_write_address = write_address;
    access_write_data = write_data;
    access_strobe = 4'hF;
    access_read_address = read_address;
    axil_access(ACCESS_WRITE | ACCESS_READ);
    write_response = access_write_response;
    read_data = access_read_data;
    read_response = access_read_response;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [1:0] response;
    axil_write(address, data, 4'hF, response);
    check(response == OKAY, $sformatf("write %h = %h: response %b, expected OKAY", address, data, response));
  endtask

  task automatic reg_write_expect(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                                  logic [1:0] expected);
    logic [1:0] response;
    axil_write(address, data, strobe, response);
    check(response == expected, $sformatf("write %h = %h strobe %h: response %b, expected %b",
                                          address, data, strobe, response, expected));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    check(response == OKAY, $sformatf("read %h: response %b, expected OKAY", address, response));
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] care = '1);
    logic [31:0] data;
    reg_read(address, data);
    check((data & care) == (expected & care), $sformatf("read %h = %h, expected %h (mask %h)",
                                                          address, data, expected, care));
  endtask

  task automatic read_expect_error(logic [15:0] address);
    logic [31:0] data;
    logic [1:0] response;
    axil_read(address, data, response);
    check(response == SLVERR && data == 0, $sformatf("read %h: response %b data %h, expected SLVERR and 0",
                                                     address, response, data));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  // ---------------------------------------------------------------------------
  // Sample source

  typedef struct {
    int frame;         // pool frame, or -1 for random beats
    int beats;         // beats up to and including tlast
    int gap_before;    // idle cycles before beat 0
    int gap_mode;      // 0 back to back, 1 evenly paced at the frame rate, 2 random odd gaps
    bit sync_start;    // sync pulse with the first offer of beat 0
    int sync_beat;     // sync pulse with the first offer of this beat, -1 for none
    int sync_width;
  } frame_job_t;

  localparam int GAP_NONE = 0;
  localparam int GAP_PACED = 1;
  localparam int GAP_ODD = 2;

  frame_job_t job_queue [$];
  frame_job_t source_job;
  bit source_busy = 1'b0;
  bit source_hold = 1'b0;
  bit source_abandon = 1'b0;
  int source_beat = 0;
  int source_gap = 0;
  longint source_next_offer = 0;
  longint sync_off_cycle = 0;

  function automatic frame_job_t make_job(int frame, int beats = BEATS, bit sync_start = 1'b0);
    frame_job_t job;
    job.frame = frame;
    job.beats = beats;
    job.gap_before = 0;
    job.gap_mode = GAP_NONE;
    job.sync_start = sync_start;
    job.sync_beat = -1;
    job.sync_width = 1;
    return job;
  endfunction

  function automatic void push_frame(int frame, int beats = BEATS, bit sync_start = 1'b0);
    job_queue.push_back(make_job(frame, beats, sync_start));
  endfunction

  function automatic logic [63:0] beat_data(frame_job_t job, int beat);
    if (job.frame >= 0 && beat < BEATS) begin
      return frame_beats[job.frame][beat];
    end
    return {rand32(), rand32()};
  endfunction

  function automatic int gap_after_beat(frame_job_t job);
    if (job.gap_mode == GAP_ODD && rand_range(0, 3) == 0) begin
      case (rand_range(0, 5))
        0: return 1;
        1: return 3;
        2: return 5;
        3: return 7;
        4: return 9;
        default: return 15;
      endcase
    end
    return 0;
  endfunction

  function automatic void start_sync(int width);
    sync_in = 1'b1;
    sync_off_cycle = cycle + longint'(width);
  endfunction

  function automatic bit source_idle();
    return !source_busy && job_queue.size() == 0 && !s_axis_tvalid;
  endfunction

  // Set by the monitor at a rising edge, used at the next falling edge
  bit sample_taken = 1'b0;

  task automatic source_step();
    if (sync_in && cycle >= sync_off_cycle) begin
      sync_in = 1'b0;
    end
    if (sample_taken) begin
      sample_taken = 1'b0;
      s_axis_tvalid = 1'b0;
      source_beat++;
      if (source_beat == source_job.beats) begin
        source_busy = 1'b0;
      end else begin
        source_gap = gap_after_beat(source_job);
      end
    end
    if (s_axis_tvalid) begin
      return;
    end
    if (source_abandon) begin
      source_abandon = 1'b0;
      source_busy = 1'b0;
    end
    if (!source_busy) begin
      if (job_queue.size() == 0) begin
        return;
      end
      source_job = job_queue.pop_front();
      source_busy = 1'b1;
      source_beat = 0;
      source_gap = source_job.gap_before;
    end
    if (source_hold || !rst_n) begin
      return;
    end
    if (source_gap > 0) begin
      source_gap--;
      return;
    end
    if (source_job.gap_mode == GAP_PACED && cycle < source_next_offer) begin
      return;
    end
    s_axis_tdata = beat_data(source_job, source_beat);
    s_axis_tlast = source_beat == source_job.beats - 1;
    s_axis_tvalid = 1'b1;
    source_next_offer = cycle + longint'(frame_period / BEATS);
    if ((source_beat == 0 && source_job.sync_start) || source_beat == source_job.sync_beat) begin
      start_sync(source_job.sync_width);
    end
  endtask

  // Drop the source state on a block reset
  function automatic void source_clear();
    job_queue.delete();
    source_busy = 1'b0;
    source_abandon = 1'b0;
    sample_taken = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    sync_in = 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Image sink

  bit sink_random = 1'b0;
  int sink_stall_budget = 0;
  int sink_stall_pixel = -1;
  int sink_stall_length = 0;
  int sink_stall_left = 0;

  task automatic sink_step();
    logic ready = 1'b1;
    if (sink_stall_pixel >= 0 && image_pixel == sink_stall_pixel && m_axis_tvalid) begin
      sink_stall_left = sink_stall_length;
      sink_stall_pixel = -1;
    end
    if (sink_stall_left > 0) begin
      sink_stall_left--;
      ready = 1'b0;
    end else if (sink_random && sink_stall_budget > 0 && rand_range(0, 3) == 0) begin
      ready = 1'b0;
      if (m_axis_tvalid) begin
        sink_stall_budget--;
      end
    end
    m_axis_tready = ready;
  endtask

  initial begin : drivers
    forever begin
      @(negedge core_clk);
      source_step();
      sink_step();
    end
  end

  // ---------------------------------------------------------------------------
  // Bench model of framing, integration and the registers

  // Configuration as the core sees it
  bit model_enable = 1'b0;
  int model_int_len = 3;
  int lanes = 2;
  int frame_period = 512;

  // Framing state
  bit model_waiting = 1'b1;
  int model_count = 0;
  int model_length = 3;
  bit model_accumulating = 1'b0;
  bit pending_mark = 1'b0;
  bit sync_previous = 1'b0;

  // Coefficient sets (the vector set held by each physical set) and masks
  int set_content [2] = '{UNKNOWN, UNKNOWN};
  int active_set = 0;
  bit model_swap_pending = 1'b0;
  int mask_registers = 0;
  int mask_working = 0;
  bit model_mask_pending = 1'b0;

  // Expected register values
  logic [5:0] expected_error = '0;
  int expected_frames = 0;
  int expected_images = 0;
  int expected_drops = 0;
  int expected_bad_frames = 0;

  // Current integration
  int integration_index = 0;
  int integration_set = UNKNOWN;
  bit integration_known = 1'b0;
  int integration_frames = 0;
  int accumulator [PIXELS][4];
  int drop_plan [$];

  // Expected images
  logic [127:0] ring_pixels [RING][PIXELS];
  bit ring_known [RING];
  int ring_integration [RING];
  int ring_length [RING];
  int ring_write = 0;
  int image_queue [$];
  int image_pixel = 0;
  int images_done = 0;
  int aborts_expected = 0;
  int aborts_seen = 0;
  longint abort_cycle = 0;
  longint image_tlast_cycle [$];
  int image_tlast_length [$];

  // Frame starts
  int frames_started = 0;
  longint frame_start_cycle [$];
  int slice_beat = 0;

  function automatic int sign24(logic [23:0] value);
    return int'({{8{value[23]}}, value});
  endfunction

  function automatic int saturate32(longint value, inout bit saturated);
    if (value > 64'sd2147483647) begin
      saturated = 1'b1;
      return 32'sh7fffffff;
    end
    if (value < -64'sd2147483648) begin
      saturated = 1'b1;
      return 32'sh80000000;
    end
    return int'(value);
  endfunction

  function automatic void begin_integration();
    model_count = 0;
    model_length = model_int_len;
    model_accumulating = 1'b1;
    if (model_swap_pending) begin
      active_set = 1 - active_set;
      model_swap_pending = 1'b0;
    end
    integration_set = set_content[active_set];
    integration_known = integration_set != UNKNOWN;
    integration_frames = 0;
    integration_index++;
  endfunction

  function automatic void discard_integration();
    if (model_accumulating) begin
      note($sformatf("integration %0d discarded after %0d frames", integration_index, integration_frames));
    end
    model_accumulating = 1'b0;
  endfunction

  task automatic add_frame(int frame, bit void_frame);
    bit saturated = 1'b0;
    int key;
    if (frame < 0 && !void_frame) begin
      integration_known = 1'b0;
    end
    if (integration_known && frame >= 0) begin
      need_stokes(frame, integration_set, mask_working);
    end
    key = frame >= 0 ? stokes_key(frame, integration_set < 0 ? 0 : integration_set, mask_working) : 0;
    if (integration_known && !void_frame && frame >= 0
        && clip_table[integration_set][mask_working][frame]) begin
      expected_error[ERR_CLIP] = 1'b1;
    end
    if (integration_known) begin
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        for (int part = 0; part < 4; part++) begin
          int value = void_frame || frame < 0 ? 0 : sign24(stokes_values[key][pixel][24 * part +: 24]);
          if (integration_frames == 0) begin
            accumulator[pixel][part] = value;
          end else if (!void_frame) begin
            accumulator[pixel][part] = saturate32(longint'(accumulator[pixel][part]) + longint'(value), saturated);
          end
        end
      end
    end
    if (saturated) begin
      expected_error[ERR_SATURATION] = 1'b1;
    end
    integration_frames++;
  endtask

  function automatic void finish_integration();
    bit dropped = 1'b0;
    model_accumulating = 1'b0;
    foreach (drop_plan[index]) begin
      if (drop_plan[index] == integration_index) begin
        dropped = 1'b1;
      end
    end
    if (dropped) begin
      note($sformatf("integration %0d ends during a dump: expect an overrun", integration_index));
      expected_error[ERR_OVERRUN] = 1'b1;
      expected_drops++;
      return;
    end
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      ring_pixels[ring_write][pixel] = {accumulator[pixel][3], accumulator[pixel][2],
                                        accumulator[pixel][1], accumulator[pixel][0]};
    end
    ring_known[ring_write] = integration_known;
    ring_integration[ring_write] = integration_index;
    ring_length[ring_write] = model_length;
    image_queue.push_back(ring_write);
    if (image_queue.size() > RING - 1) begin
      fail("more than three images waiting");
    end
    ring_write = (ring_write + 1) % RING;
  endfunction

  // Tag a frame at the handshake of its first beat
  task automatic frame_start();
    frame_job_t job = source_job;
    bit marked = pending_mark;
    bit void_frame = job.beats != BEATS;
    bit accumulate = 1'b0;
    pending_mark = 1'b0;
    frames_started++;
    expected_frames++;
    frame_start_cycle.push_back(cycle);
    if (source_beat != 0) begin
      fail($sformatf("the slice started a frame on the bench's beat %0d", source_beat));
    end
    if (void_frame) begin
      expected_bad_frames++;
      expected_error[job.beats < BEATS ? ERR_SHORT_FRAME : ERR_LONG_FRAME] = 1'b1;
    end
    if (model_mask_pending) begin
      mask_working = mask_registers;
      model_mask_pending = 1'b0;
    end
    if (!model_enable) begin
      accumulate = 1'b0;
    end else if (model_waiting) begin
      if (marked) begin
        model_waiting = 1'b0;
        begin_integration();
        accumulate = 1'b1;
      end
    end else if (marked) begin
      if (model_count != model_length - 1) begin
        expected_error[ERR_LOSS_OF_SYNC] = 1'b1;
        note($sformatf("sync at count %0d: loss of sync, realign", model_count + 1));
        discard_integration();
      end
      begin_integration();
      accumulate = 1'b1;
    end else begin
      if (model_count == model_length - 1) begin
        expected_error[ERR_LOSS_OF_SYNC] = 1'b1;
        note("count wraps without sync: loss of sync");
        begin_integration();
      end else begin
        model_count++;
      end
      accumulate = 1'b1;
    end
    if (accumulate) begin
      add_frame(job.frame, void_frame);
      if (model_count == model_length - 1) begin
        finish_integration();
      end
    end
  endtask

  function automatic void model_reset_all();
    model_enable = 1'b0;
    model_int_len = 3;
    model_waiting = 1'b1;
    model_count = 0;
    model_accumulating = 1'b0;
    pending_mark = 1'b0;
    sync_previous = 1'b0;
    active_set = 0;
    model_swap_pending = 1'b0;
    mask_registers = 0;
    mask_working = 0;
    model_mask_pending = 1'b0;
    expected_error = '0;
    expected_frames = 0;
    expected_images = 0;
    expected_drops = 0;
    expected_bad_frames = 0;
    image_queue.delete();
    image_pixel = 0;
    drop_plan.delete();
    slice_beat = 0;
  endfunction

  // Clear what a core reset clears
  function automatic void model_core_reset();
    int keep = image_pixel > 0 ? 1 : 0;
    while (image_queue.size() > keep) begin
      void'(image_queue.pop_back());
    end
    discard_integration();
    model_waiting = 1'b1;
    model_count = 0;
    pending_mark = 1'b0;
    slice_beat = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Port monitor

  // Outputs are judged from the first edge that sees rst_n low. Before that
  // edge they show the random start state.
  bit reset_seen = 1'b0;
  bit stream_stalled = 1'b0;
  logic [127:0] stalled_data = '0;
  logic stalled_last = 1'b0;
  logic [1:0] stalled_user = '0;
  longint image_first_cycle = 0;
  int stall_cycles = 0;
  bit tready_previous = 1'b0;
  longint tready_fall_cycle = 0;
  longint tready_rise_cycle = 0;

  task automatic image_beat();
    int slot;
    logic [127:0] expected;
    if (m_axis_tuser[1]) begin
      aborts_seen++;
      abort_cycle = cycle;
      check(aborts_expected > 0, $sformatf("unexpected abort beat at pixel %0d", image_pixel));
      check(m_axis_tlast == 1'b1 && m_axis_tdata == '0, "abort beat needs tlast and zero data");
      if (aborts_expected > 0) begin
        aborts_expected--;
        if (image_queue.size() > 0) begin
          void'(image_queue.pop_front());
        end
      end
      note($sformatf("abort beat after %0d pixels", image_pixel));
      image_pixel = 0;
      stall_cycles = 0;
      return;
    end
    if (image_queue.size() == 0) begin
      fail($sformatf("image beat with no image expected (pixel %0d)", image_pixel));
      image_pixel = m_axis_tlast ? 0 : image_pixel + 1;
      return;
    end
    slot = image_queue[0];
    if (image_pixel == 0) begin
      image_first_cycle = cycle;
    end
    expected = ring_pixels[slot][image_pixel];
    check(m_axis_tuser[0] == (image_pixel == 0), $sformatf("tuser[0] = %b at pixel %0d", m_axis_tuser[0], image_pixel));
    check(m_axis_tlast == (image_pixel == PIXELS - 1), $sformatf("tlast = %b at pixel %0d", m_axis_tlast, image_pixel));
    if (ring_known[slot]) begin
      check(m_axis_tdata == expected,
            $sformatf("image %0d pixel %0d: got V %h U %h Q %h I %h, expected V %h U %h Q %h I %h",
                      ring_integration[slot], image_pixel,
                      m_axis_tdata[127:96], m_axis_tdata[95:64], m_axis_tdata[63:32], m_axis_tdata[31:0],
                      expected[127:96], expected[95:64], expected[63:32], expected[31:0]));
    end
    if (image_pixel == PIXELS - 1) begin
      void'(image_queue.pop_front());
      images_done++;
      expected_images++;
      image_tlast_cycle.push_back(cycle);
      image_tlast_length.push_back(ring_length[slot]);
      note($sformatf("image of integration %0d done, %0d cycles, %0d stalled",
                     ring_integration[slot], cycle - image_first_cycle + 1, stall_cycles));
      stall_cycles = 0;
      image_pixel = 0;
    end else begin
      image_pixel++;
    end
  endtask

  // Check reset gating and held beats at every edge
  task automatic port_checks();
    longint edge_index = edge_number();
    if (!rst_n) begin
      reset_seen = 1'b1;
    end
    if (!reset_seen) begin
      return;
    end
    if (!rst_n || (edge_index >= 0 && edge_index <= 9)) begin
      check(!s_axis_tready, $sformatf("s_axis_tready high in reset (E%0d)", edge_index));
      check(!m_axis_tvalid, $sformatf("m_axis_tvalid high in reset (E%0d)", edge_index));
    end
    if (!rst_n || (edge_index >= 0 && edge_index <= 7)) begin
      check(!s_axil_awready && !s_axil_wready && !s_axil_arready,
            $sformatf("AXI4-Lite ready high in reset (E%0d)", edge_index));
      check(!s_axil_bvalid && !s_axil_rvalid, $sformatf("AXI4-Lite response valid in reset (E%0d)", edge_index));
    end
    if (stream_stalled && rst_n) begin
      check(m_axis_tvalid && m_axis_tdata == stalled_data && m_axis_tlast == stalled_last
            && m_axis_tuser == stalled_user, "m_axis changed a beat before its handshake");
    end
    stream_stalled = rst_n && m_axis_tvalid && !m_axis_tready;
    stalled_data = m_axis_tdata;
    stalled_last = m_axis_tlast;
    stalled_user = m_axis_tuser;
    if (m_axis_tvalid && !m_axis_tready) begin
      stall_cycles++;
    end
  endtask

  initial begin : monitor
    forever begin
      @(posedge core_clk);
      port_checks();
      if (sync_in && !sync_previous && rst_n) begin
        pending_mark = 1'b1;
      end
      sync_previous = sync_in;
      if (rst_n && tready_previous != s_axis_tready) begin
        if (s_axis_tready) begin
          tready_rise_cycle = cycle;
        end else begin
          tready_fall_cycle = cycle;
        end
      end
      tready_previous = s_axis_tready;
      if (reset_seen && s_axis_tvalid && s_axis_tready) begin
        sample_taken = 1'b1;
        if (slice_beat == 0) begin
          frame_start();
        end
        slice_beat = s_axis_tlast ? 0 : slice_beat + 1;
      end
      if (reset_seen && m_axis_tvalid && m_axis_tready) begin
        image_beat();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Common steps

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_frames(int count, int limit = 0);
    int waited = 0;
    int target = frames_started + count;
    if (limit == 0) begin
      limit = (count + 2) * 4 * frame_period + 4000;
    end
    while (frames_started < target) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("waited %0d cycles for %0d frame starts", limit, count));
        bench_end();
      end
    end
  endtask

  task automatic wait_source_idle(int limit = 200000);
    int waited = 0;
    while (!source_idle()) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail("the source never emptied");
        bench_end();
      end
    end
  endtask

  // Wait for every expected image
  task automatic wait_images(int limit = 0);
    int waited = 0;
    if (limit == 0) begin
      limit = 6 * frame_period + 4 * PIXELS;
    end
    while (image_queue.size() > 0 || image_pixel != 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d images still missing after %0d cycles", image_queue.size(), limit));
        bench_end();
      end
    end
  endtask

  // Drain the pipeline and catch stray beats
  task automatic settle();
    wait_source_idle();
    wait_cycles(2 * frame_period);
    wait_images();
    wait_cycles(64);
  endtask

  task automatic write_enable(bit enable);
    reg_write(ADDR_CTRL, {31'd0, enable});
    if (!enable) begin
      discard_integration();
    end else if (!model_enable) begin
      model_waiting = 1'b1;
    end
    model_enable = enable;
  endtask

  task automatic write_int_len(int length);
    reg_write(ADDR_INT_LEN, length);
    model_int_len = length;
  endtask

  task automatic write_command(int bit_number);
    reg_write(ADDR_CMD, 32'd1 << bit_number);
  endtask

  // Poll STATUS until a bit reaches a value
  task automatic wait_status(int bit_number, bit value, int limit = 400);
    logic [31:0] status;
    for (int poll = 0; poll < limit; poll++) begin
      read_status(status);
      if (status[bit_number] == value) begin
        return;
      end
    end
    fail($sformatf("STATUS bit %0d never became %b", bit_number, value));
  endtask

  // Load a vector set into the shadow set
  task automatic load_coefficients(int set);
    int shadow = 1 - active_set;
    set_content[shadow] = UNKNOWN;
    for (int index = 0; index < 4 * PAIRS; index++) begin
      reg_write(ADDR_COEF + 16'(4 * index), coef_lanes[set][index]);
    end
    set_content[shadow] = set;
    note($sformatf("set %s loaded into shadow set %0d", set_letter(set), shadow));
  endtask

  // Swap while not accumulating, which is taken at once
  task automatic swap_idle();
    write_command(CMD_SWAP);
    wait_status(ST_SWAP_PENDING, 1'b0);
    active_set = 1 - active_set;
    reg_expect(ADDR_STATUS, 32'(active_set) << ST_ACTIVE_SET, 32'd1 << ST_ACTIVE_SET);
  endtask

  // Request a swap for the next integration
  task automatic swap_pending();
    write_command(CMD_SWAP);
    model_swap_pending = 1'b1;
    reg_expect(ADDR_STATUS, 32'd1 << ST_SWAP_PENDING, 32'd1 << ST_SWAP_PENDING);
  endtask

  task automatic write_mask(int mask);
    for (int word = 0; word < 8; word++) begin
      reg_write(ADDR_MASK + 16'(4 * word), mask_words[mask][word]);
    end
    mask_registers = mask;
  endtask

  // Frame pool entries that never clip with sets a and b
  function automatic int any_frame();
    int choices [6] = '{0, 1, 2, 5, 6, 7};
    return choices[rand_range(0, 5)];
  endfunction

  // Queue whole integrations, each opened by a sync
  function automatic void push_integrations(int count, int length, int frame, int gap_mode = GAP_NONE);
    frame_job_t job;
    for (int integration = 0; integration < count; integration++) begin
      for (int position = 0; position < length; position++) begin
        job = make_job(frame < 0 ? any_frame() : frame, BEATS, position == 0);
        job.gap_mode = gap_mode;
        job_queue.push_back(job);
      end
    end
  endfunction

  task automatic check_registers();
    logic [31:0] status = (32'(active_set) << ST_ACTIVE_SET) | (32'(model_enable && !model_waiting) << ST_SYNCED);
    reg_expect(ADDR_STATUS, status, 32'h3F);
    reg_expect(ADDR_ERROR, 32'(expected_error));
    reg_expect(ADDR_FRAME_COUNT, 32'(expected_frames));
    reg_expect(ADDR_IMAGE_COUNT, 32'(expected_images));
    reg_expect(ADDR_DROP_COUNT, 32'(expected_drops));
    reg_expect(ADDR_BAD_FRAME_COUNT, 32'(expected_bad_frames));
  endtask

  task automatic clear_errors();
    reg_write(ADDR_ERROR, 32'h3f);
    expected_error = '0;
    reg_expect(ADDR_ERROR, 32'd0);
  endtask

  // Mean cycles between frame starts from one start on
  function automatic real mean_frame_interval(int first);
    int last = frame_start_cycle.size() - 1;
    if (last <= first) begin
      return 0.0;
    end
    return real'(frame_start_cycle[last] - frame_start_cycle[first]) / real'(last - first);
  endfunction

  // ---------------------------------------------------------------------------
  // Resets

  // Assert rst_n between edges and release it between edges after the given
  // number of rising edges. The source offers beat 0 and the master a read
  // of ID from the release on, so that both first accesses are timed.
  task automatic reset_slice(int low_edges, bit offer = 1'b1);
    @(negedge core_clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    reset_epoch++;
    release_cycle = -1;
    #(period_ns / 16.0);
    check(!s_axis_tready && !m_axis_tvalid && !s_axil_awready && !s_axil_wready && !s_axil_arready
          && !s_axil_bvalid && !s_axil_rvalid, "a handshake output did not fall with rst_n");
    source_clear();
    model_reset_all();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    aborts_expected = 0;
    stream_stalled = 1'b0;
    stall_cycles = 0;
    if (offer) begin
      push_frame(0);
    end
    repeat (low_edges) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    release_cycle = cycle + 1;
    if (offer) begin
      release_checks();
    end
  endtask

  // Time the first AXI4-Lite handshake (E9) and the first beat (E10)
  task automatic release_checks();
    logic [31:0] id;
    longint read_edge = -1;
    int first_frames = frames_started;
    s_axil_araddr = ADDR_ID;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    while (read_edge < 0) begin
      @(posedge core_clk);
      if (ctrl_edge_now() && s_axil_arready) begin
        read_edge = edge_number();
      end
      if (edge_number() > 40) begin
        break;
      end
    end
    @(negedge core_clk);
    s_axil_arvalid = 1'b0;
    check(read_edge == 9, $sformatf("first AXI4-Lite handshake at E%0d, expected E9", read_edge));
    do begin
      @(posedge core_clk);
    end while (!(ctrl_edge_now() && s_axil_rvalid) && edge_number() < 60);
    id = s_axil_rdata;
    check(s_axil_rvalid && s_axil_rresp == OKAY && id[31:8] == 24'h454601,
          $sformatf("ID after reset reads %h", id));
    @(negedge core_clk);
    s_axil_rready = 1'b0;
    while (frames_started == first_frames && edge_number() < 40) begin
      @(negedge core_clk);
    end
    check(frames_started > first_frames && frame_start_cycle[frame_start_cycle.size() - 1] - release_cycle == 10,
          $sformatf("first beat after reset not taken at E10 (frames %0d)", frames_started - first_frames));
  endtask

  task automatic read_lanes();
    logic [31:0] id;
    reg_read(ADDR_ID, id);
    check(id[31:8] == 24'h454601 && (id[7:0] == 1 || id[7:0] == 2), $sformatf("ID reads %h", id));
    lanes = id[7:0] == 1 ? 1 : 2;
    frame_period = PIXELS / lanes;
  endtask

`include "efi_slice_tb_tests.svh"

  // ---------------------------------------------------------------------------
  // Main sequence

  string test_list = "workload";
  int seed = 1;
  longint watchdog_cycles = 0;

  initial begin : watchdog
    wait (watchdog_cycles > 0);
    while (cycle < watchdog_cycles) begin
      @(posedge core_clk);
    end
    fail($sformatf("watchdog: no end after %0d cycles", cycle));
    bench_end();
  end

  initial begin : main
    string name;
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    watchdog_cycles = 100000;
    rand_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h85eb_ca6b);
    void'(rand32());
    load_vectors();
    $display("tests %s, seed %0d, core_clk %.3f ns", test_list, seed, period_ns);

    // Leave reset at its minimum length, timing the first accesses
    test_name = "release";
    reset_slice(2);
    read_lanes();
    note($sformatf("slice with %0d lanes, %0d cycles a frame", lanes, frame_period));

    // Run each named test in turn
    name = "";
    for (int index = 0; index <= test_list.len(); index++) begin
      if (index == test_list.len() || test_list[index] == ",") begin
        test_name = name;
        note("start");
        run_test(name);
        note("done");
        name = "";
      end else begin
        name = {name, string'(test_list[index])};
      end
    end
    bench_end();
  end

endmodule
