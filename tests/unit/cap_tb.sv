// Capture against a behavioural model, with random slots, releases and resets
module cap_tb;

  localparam int CARRIERS = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [63:0] smp_data = '0;
  logic [2:0]  smp_carrier = '0;
  logic [1:0]  smp_slot = '0;
  logic        release_valid = 1'b0;
  logic [2:0]  release_carrier = '0;
  logic        release_half = 1'b0;
  logic [7:0]  wr_valid;
  logic [9:0]  wr_addr;
  logic [63:0] wr_data;
  logic        push_valid;
  logic [2:0]  push_carrier;
  logic [1:0]  push_ts;
  logic        push_half;
  logic [7:0]  overrun;
  logic [7:0]  length_error;

  logic        test_enable = 1'b0;

  cap_capture dut (.*);

  always #5 clk = ~clk;

  // model state
  int          m_tag      [CARRIERS];
  int          m_count    [CARRIERS];
  bit          m_half     [CARRIERS];
  bit          m_seen     [CARRIERS];
  bit          m_armed    [CARRIERS];
  bit          m_dropping [CARRIERS];
  bit          m_busy     [CARRIERS][2];

  // expected outputs, one cycle behind the model
  typedef struct {
    logic [7:0]  wr_valid;
    logic [9:0]  wr_addr;
    logic [63:0] wr_data;
    logic        push_valid;
    logic [5:0]  push_entry;
    logic [7:0]  overrun;
    logic [7:0]  length_error;
  } expect_t;

  expect_t next_expect;
  expect_t cur_expect;
  bit      check_enable = 1'b0;
  int      settle = 0;
  int      errors = 0;
  int      writes = 0;
  int      pushes = 0;
  int      overruns = 0;
  int      length_errors = 0;
  int      cycles = 0;

  task automatic model_reset();
    for (int c = 0; c < CARRIERS; c++) begin
      m_tag[c] = 0;
      m_count[c] = 0;
      m_half[c] = 1'b0;
      m_seen[c] = 1'b0;
      m_armed[c] = 1'b0;
      m_dropping[c] = 1'b0;
      m_busy[c][0] = 1'b0;
      m_busy[c][1] = 1'b0;
    end
  endtask

  // the model sees each input at the edge where the port registers take it
  always @(posedge clk) begin
    expect_t e;
    e = '{default: '0};
    if (!rst_n) begin
      model_reset();
    end else begin
      if (release_valid) begin
        m_busy[release_carrier][release_half] = 1'b0;
      end
      if (smp_valid) begin
        int c;
        c = int'(smp_carrier);
        if (!m_seen[c]) begin
          m_seen[c] = 1'b1;
          m_tag[c] = int'(smp_slot);
          m_count[c] = 0;
        end else if (int'(smp_slot) != m_tag[c]) begin
          if (m_armed[c] && m_count[c] != 509) begin
            e.length_error[c] = 1'b1;
          end
          m_armed[c] = 1'b1;
          m_tag[c] = int'(smp_slot);
          m_count[c] = 0;
          m_half[c] = !m_half[c];
          m_dropping[c] = m_busy[c][m_half[c]];
          if (m_dropping[c]) begin
            e.overrun[c] = 1'b1;
          end else begin
            e.wr_valid[c] = 1'b1;
            e.wr_addr = {m_half[c], 9'd0};
            e.wr_data = smp_data;
          end
        end else begin
          if (m_count[c] < 1023) begin
            m_count[c]++;
          end
          if (m_armed[c] && !m_dropping[c]) begin
            if (m_count[c] < 496) begin
              e.wr_valid[c] = 1'b1;
              e.wr_addr = {m_half[c], m_count[c][8:0]};
              e.wr_data = smp_data;
            end else if (m_count[c] == 496) begin
              e.push_valid = 1'b1;
              e.push_entry = {c[2:0], smp_slot, m_half[c]};
              m_busy[c][m_half[c]] = 1'b1;
            end
          end
        end
      end
    end
    next_expect <= e;
    cur_expect <= next_expect;
  end

  // outputs clear at once on reset, while the expectations were made before it
  always @(negedge rst_n) begin
    settle = 3;
  end

  // compare between edges
  always @(negedge clk) begin
    cycles++;
    if (settle > 0) begin
      settle--;
    end else if (check_enable && rst_n) begin
      if (wr_valid !== cur_expect.wr_valid
          || (wr_valid != 0 && (wr_addr !== cur_expect.wr_addr || wr_data !== cur_expect.wr_data))) begin
        $display("cycle %0d: write %b %h %h, expected %b %h %h", cycles, wr_valid, wr_addr, wr_data,
                 cur_expect.wr_valid, cur_expect.wr_addr, cur_expect.wr_data);
        errors++;
      end
      if (push_valid !== cur_expect.push_valid
          || (push_valid && {push_carrier, push_ts, push_half} !== cur_expect.push_entry)) begin
        $display("cycle %0d: push %b %h, expected %b %h", cycles, push_valid,
                 {push_carrier, push_ts, push_half}, cur_expect.push_valid, cur_expect.push_entry);
        errors++;
      end
      if (overrun !== cur_expect.overrun || length_error !== cur_expect.length_error) begin
        $display("cycle %0d: flags %b %b, expected %b %b", cycles, overrun, length_error,
                 cur_expect.overrun, cur_expect.length_error);
        errors++;
      end
      writes += $countones(wr_valid);
      pushes += int'(push_valid);
      overruns += $countones(overrun);
      length_errors += $countones(length_error);
    end
  end

  // stimulus state by carrier
  int  s_tag        [CARRIERS];
  int  s_sent       [CARRIERS];
  int  s_length     [CARRIERS];
  int  s_last_cycle [CARRIERS];
  int  release_wait [CARRIERS][2];

  function automatic int slot_length();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick == 0) begin
      return $urandom_range(400, 509);
    end else if (pick == 1) begin
      return $urandom_range(511, 700);
    end
    return 510;
  endfunction

  task automatic drive_cycle(input int active_carriers, input int release_delay);
    int c;
    @(negedge clk);
    smp_valid = 1'b0;
    release_valid = 1'b0;

    // release a busy half after its delay, as the scheduler would
    for (int k = 0; k < CARRIERS; k++) begin
      for (int h = 0; h < 2; h++) begin
        if (m_busy[k][h] && !release_valid) begin
          if (release_wait[k][h] == 0) begin
            release_wait[k][h] = $urandom_range(release_delay / 2, release_delay);
          end else if (release_wait[k][h] == 1) begin
            release_valid = 1'b1;
            release_carrier = 3'(k);
            release_half = h[0];
            release_wait[k][h] = 0;
          end else begin
            release_wait[k][h]--;
          end
        end
      end
    end

    // one sample, same carrier at least two cycles apart
    c = $urandom_range(0, active_carriers - 1);
    if ($urandom_range(0, 3) != 0 && cycles - s_last_cycle[c] >= 2) begin
      if (s_sent[c] >= s_length[c]) begin
        s_tag[c] = (s_tag[c] + 1) % 4;
        s_sent[c] = 0;
        s_length[c] = slot_length();
      end
      smp_valid = 1'b1;
      smp_carrier = 3'(c);
      smp_slot = 2'(s_tag[c]);
      smp_data = {$urandom, $urandom};
      s_sent[c]++;
      s_last_cycle[c] = cycles;
    end
  endtask

  task automatic apply_reset(input int length);
    @(negedge clk);
    smp_valid = 1'b0;
    release_valid = 1'b0;
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    for (int c = 0; c < CARRIERS; c++) begin
      release_wait[c][0] = 0;
      release_wait[c][1] = 0;
    end
  endtask

  initial begin
    for (int c = 0; c < CARRIERS; c++) begin
      s_tag[c] = c % 4;
      s_sent[c] = $urandom_range(0, 300);
      s_length[c] = 510;
      s_last_cycle[c] = -10;
      release_wait[c][0] = 0;
      release_wait[c][1] = 0;
    end
    model_reset();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    check_enable = 1'b1;

    // two carriers, releases soon after each burst
    repeat (6000) drive_cycle(2, 200);

    // all carriers, slow releases that overrun
    repeat (60000) drive_cycle(8, 25000);

    // a reset part way through slots, then normal traffic
    apply_reset(3);
    repeat (20000) drive_cycle(8, 1500);

    apply_reset(1);
    repeat (20000) drive_cycle(3, 400);

    repeat (4) @(negedge clk);
    $display("cycles %0d, writes %0d, pushes %0d, overruns %0d, length errors %0d, mismatches %0d",
             cycles, writes, pushes, overruns, length_errors, errors);
    if (errors == 0 && pushes > 50 && overruns > 5 && length_errors > 5 && writes > 20000) begin
      $display("TEST PASS");
    end else begin
      $error("capture test failed");
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
