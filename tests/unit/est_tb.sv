// Unit testbench of the joint estimator against cases from the reference model
module est_tb;

  localparam int READ_LATENCY = 5;
  localparam int TIMEOUT      = 5000;

  logic clk;
  logic rst_n;
  logic in_reset;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // estimator ports
  logic         est_start;
  logic [2:0]   start_carrier;
  logic [1:0]   start_ts;
  logic         start_half;
  logic [1:0]   start_interferer;
  logic [31:0]  start_threshold;
  logic         est_busy;
  logic         est_done;
  logic         est_take;
  logic         res_seq;
  logic [407:0] res_hu;
  logic [31:0]  res_pres;
  logic [31:0]  res_ed;
  logic         res_kept;
  logic         res_weak;
  logic         rd_req_valid;
  logic         rd_req_ready;
  logic [2:0]   rd_carrier;
  logic         rd_half;
  logic [8:0]   rd_word;
  logic [2:0]   rd_rot;
  logic         rd_rsp_valid;
  logic [47:0]  rd_rsp_data;
  logic         chs_en;
  logic         chs_we;
  logic [8:0]   chs_addr;
  logic [63:0]  chs_wdata;
  logic [63:0]  chs_rdata;

  est_estimator dut (.*);

  // expected values of one case
  logic [47:0] y_words [462];
  logic [33:0] fit_j13 [24];
  logic [33:0] fit_j23 [24];
  logic [33:0] fit_j12 [24];
  logic [33:0] fit_d1 [24];
  logic [33:0] fit_d2 [24];
  logic [31:0] fit_stats [15];
  logic [31:0] estimate [5];
  logic [33:0] hu_values [12];
  logic [63:0] write_words [14];

  int errors;
  int fit_checks;
  int statistic_checks;
  int cycle;
  int case_cycles;
  int longest_cycles;
  string case_name;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [33:0] fit_value(int fit, logic [4:0] index);
    case (fit)
      0:       return fit_j13[index];
      1:       return fit_j23[index];
      2:       return fit_j12[index];
      3:       return fit_d1[index];
      default: return fit_d2[index];
    endcase
  endfunction

  task automatic fail(string text);
    errors++;
    $error("%s: %s", case_name, text);
  endtask

  // slot-buffer read port: random ready, responses in order after a fixed latency
  logic [47:0] response_data [$];
  int          response_due [$];

  // The models take their reset from in_reset, which follows rst_n, so that
  // rst_n stays an asynchronous reset only.
  always @(posedge clk) begin
    if (in_reset) begin
      rd_req_ready <= 1'b0;
      rd_rsp_valid <= 1'b0;
      response_data.delete();
      response_due.delete();
    end else begin
      rd_req_ready <= ($urandom % 4) != 0;
      if (rd_req_valid && rd_req_ready) begin
        int line;
        line = int'(rd_word) - 34;
        if (rd_carrier != start_carrier || rd_half != start_half) begin
          fail($sformatf("read of carrier %0d half %0d", rd_carrier, rd_half));
        end
        if (line < 0 || line >= 462 || rd_rot != 3'((line / 2) % 8)) begin
          fail($sformatf("read of word %0d with rotation %0d", rd_word, rd_rot));
        end else begin
          response_data.push_back(y_words[line]);
          response_due.push_back(cycle + READ_LATENCY);
        end
      end
      rd_rsp_valid <= 1'b0;
      if (response_due.size() > 0 && response_due[0] <= cycle) begin
        rd_rsp_valid <= 1'b1;
        rd_rsp_data  <= response_data.pop_front();
        void'(response_due.pop_front());
      end
    end
  end

  // channel store: writes take effect at once, read data two cycles after the read
  logic [63:0] store [512];
  logic [63:0] read_stage;
  logic        read_stage_valid;
  logic [8:0]  write_address [$];
  logic [63:0] write_data [$];
  logic [8:0]  read_address [$];

  always @(posedge clk) begin
    read_stage_valid <= chs_en && !chs_we;
    if (chs_en && chs_we) begin
      store[chs_addr] <= chs_wdata;
      write_address.push_back(chs_addr);
      write_data.push_back(chs_wdata);
    end
    if (chs_en && !chs_we) begin
      read_stage <= store[chs_addr];
      read_address.push_back(chs_addr);
    end
    if (read_stage_valid) begin
      chs_rdata <= read_stage;
    end
  end

  // fit and statistics of every pass
  string previous_state;

  always @(posedge clk) begin
    automatic int  pass_fit  = int'(dut.pass_fit);
    automatic logic pass_swap = dut.pass_swap;
    previous_state <= dut.state.name();
    if (!in_reset && (previous_state == "MAC_DRAIN" || previous_state == "ZERO_FILL") &&
        (dut.state == dut.RESIDUAL || dut.state == dut.THRESHOLD)) begin
      fit_checks <= fit_checks + 1;
      for (int slot = 0; slot < 6; slot++) begin
        for (int beta = 0; beta < 4; beta++) begin
          int unknown;
          unknown = pass_swap ? (slot + 3) % 6 : slot;
          if ({dut.u_ring.entry_im[4 * slot + beta], dut.u_ring.entry_re[4 * slot + beta]} !=
              fit_value(pass_fit, 5'(4 * unknown + beta))) begin
            fail($sformatf("fit %0d unknown %0d branch %0d is %h_%h, expected %h", pass_fit, unknown, beta,
                           dut.u_ring.entry_im[4 * slot + beta], dut.u_ring.entry_re[4 * slot + beta],
                           fit_value(pass_fit, 5'(4 * unknown + beta))));
          end
        end
      end
    end
    if (!in_reset && dut.state == dut.DECIDE) begin
      statistic_checks <= statistic_checks + 1;
      if (dut.pres != fit_stats[3 * pass_fit] || dut.energy_first != fit_stats[3 * pass_fit + 1] ||
          dut.energy_second != fit_stats[3 * pass_fit + 2]) begin
        fail($sformatf("fit %0d Pres %h E1 %h E2 %h, expected %h %h %h", pass_fit, dut.pres,
                       dut.energy_first, dut.energy_second, fit_stats[3 * pass_fit],
                       fit_stats[3 * pass_fit + 1], fit_stats[3 * pass_fit + 2]));
      end
    end
  end

  // write-back order: the valid bit is low from the first write to the end
  always @(posedge clk) begin
    if (!in_reset && chs_en && chs_we && dut.entry_valid[chs_addr[8:4]]) begin
      fail($sformatf("write of word %0d while the entry is valid", chs_addr[3:0]));
    end
    if (!in_reset && est_start && !(dut.state == dut.IDLE || (est_done && est_take))) begin
      fail("start while busy");
    end
  end

  task automatic load_case(string folder);
    $readmemh({folder, "/y.hex"}, y_words);
    $readmemh({folder, "/fit_J13.hex"}, fit_j13);
    $readmemh({folder, "/fit_J23.hex"}, fit_j23);
    $readmemh({folder, "/fit_J12.hex"}, fit_j12);
    $readmemh({folder, "/fit_D1.hex"}, fit_d1);
    $readmemh({folder, "/fit_D2.hex"}, fit_d2);
    $readmemh({folder, "/fit_stats.hex"}, fit_stats);
    $readmemh({folder, "/estimate.hex"}, estimate);
    $readmemh({folder, "/hu.hex"}, hu_values);
    $readmemh({folder, "/write.hex"}, write_words);
  endtask

  task automatic check_results(logic [2:0] carrier, logic [1:0] timeslot, int written);
    if (res_seq != estimate[0][0] || res_pres != estimate[1] || res_ed != estimate[2] ||
        res_kept != estimate[3][0] || res_weak != estimate[4][0]) begin
      fail($sformatf("seq %0d Pres %h Ed %h kept %0d weak %0d, expected %0d %h %h %0d %0d", res_seq,
                     res_pres, res_ed, res_kept, res_weak, estimate[0][0], estimate[1], estimate[2],
                     estimate[3][0], estimate[4][0]));
    end
    for (int index = 0; index < 12; index++) begin
      if ({res_hu[(2 * index + 1) * 17 +: 17], res_hu[2 * index * 17 +: 17]} != hu_values[index]) begin
        fail($sformatf("hu entry %0d is %h, expected %h", index,
                       {res_hu[(2 * index + 1) * 17 +: 17], res_hu[2 * index * 17 +: 17]}, hu_values[index]));
      end
    end
    if (written != 0) begin
      if (write_address.size() != 14) begin
        fail($sformatf("%0d words written, expected 14", write_address.size()));
      end
      for (int word = 0; word < 14 && word < write_address.size(); word++) begin
        if (write_address[word] != {carrier, timeslot, 4'(word)} || write_data[word] != write_words[word]) begin
          fail($sformatf("write %0d to %h of %h, expected %h", word, write_address[word], write_data[word],
                         write_words[word]));
        end
      end
      if (read_address.size() != 0) begin
        fail("channel store read on a write-back");
      end
    end else begin
      if (write_address.size() != 0) begin
        fail($sformatf("%0d words written to a kept entry", write_address.size()));
      end
      // the dropped bits first, then the desired taps
      if (read_address.size() != 7) begin
        fail($sformatf("%0d words read from a kept entry, expected 7", read_address.size()));
      end
      for (int index = 0; index < read_address.size(); index++) begin
        if (read_address[index] != {carrier, timeslot, index == 0 ? 4'd13 : 4'(index - 1)}) begin
          fail($sformatf("read %0d of address %h", index, read_address[index]));
        end
      end
    end
    if (!dut.entry_valid[{carrier, timeslot}]) begin
      fail("entry not valid after the burst");
    end
  endtask

  // cases
  initial begin
    string folder;
    string cases_path;
    int    cases_file;
    int    count;
    logic [1:0] interferer;
    logic [2:0] carrier;
    logic [1:0] timeslot;
    int    written;
    int    abort;
    int    taken;
    int    waited;
    logic [31:0] threshold;
    logic [407:0] held_hu;
    logic [66:0]  held_results;

    errors           = 0;
    fit_checks       = 0;
    statistic_checks = 0;
    in_reset         = 1'b1;
    cycle          = 0;
    taken          = 0;
    longest_cycles = 0;
    rst_n          = 1'b0;
    est_start      = 1'b0;
    est_take       = 1'b0;
    start_carrier  = '0;
    start_ts       = '0;
    start_half     = 1'b0;
    start_interferer = '0;
    start_threshold  = '0;
    for (int address = 0; address < 512; address++) begin
      store[address] = {$urandom, $urandom};
    end

    if (!$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "no +cases=FOLDER given");
    end
    cases_path = {folder, "/cases.txt"};
    cases_file = $fopen(cases_path, "r");
    if (cases_file == 0) begin
      $fatal(1, "cannot open %s", cases_path);
    end

    repeat (3) @(posedge clk);
    rst_n    = 1'b1;
    in_reset = 1'b0;
    repeat (2) @(posedge clk);
    if ($isunknown({est_busy, est_done, res_seq, res_kept, res_weak, rd_req_valid, rd_carrier, rd_half, rd_word,
                    rd_rot, chs_en, chs_we, chs_addr})) begin
      fail("control output unknown after reset");
    end

    while ($fscanf(cases_file, "%s %d %d %d %h %d %d\n", case_name, interferer, carrier, timeslot, threshold,
                   written, abort) == 7) begin
      load_case({folder, "/", case_name});
      write_address.delete();
      write_data.delete();
      read_address.delete();

      // start, in the cycle of the previous burst's take every other case
      @(negedge clk);
      if (est_done && (taken % 2) == 1) begin
        est_take = 1'b1;
      end else if (est_done) begin
        est_take = 1'b1;
        @(negedge clk);
        est_take = 1'b0;
      end
      est_start        = 1'b1;
      start_carrier    = 3'(carrier);
      start_ts         = 2'(timeslot);
      start_half       = 1'(count % 2);
      start_interferer = interferer;
      start_threshold  = threshold;
      @(negedge clk);
      est_start = 1'b0;
      est_take  = 1'b0;
      taken++;
      case_cycles = 1;

      if (abort != 0) begin
        // reset in the middle of the write-back
        waited = 0;
        while (write_address.size() < 5 && waited < TIMEOUT) begin
          @(negedge clk);
          waited++;
        end
        rst_n    = 1'b0;
        in_reset = 1'b1;
        @(negedge clk);
        rst_n    = 1'b1;
        in_reset = 1'b0;
        if (dut.entry_valid != '0 || est_busy || est_done) begin
          fail("state left after the reset");
        end
        @(negedge clk);
      end else begin
        while (!est_done && case_cycles < TIMEOUT) begin
          @(negedge clk);
          case_cycles++;
        end
        if (!est_done) begin
          fail("no result");
        end else begin
          check_results(carrier, timeslot, written);
          held_hu      = res_hu;
          held_results = {res_seq, res_pres, res_ed, res_kept, res_weak};
          repeat ($urandom % 8) @(negedge clk);
          if (!est_done || est_busy || res_hu != held_hu ||
              {res_seq, res_pres, res_ed, res_kept, res_weak} != held_results) begin
            fail("results not held until taken");
          end
        end
        if (case_cycles > longest_cycles) begin
          longest_cycles = case_cycles;
        end
        $display("%s: %0d cycles, sequence %0d, kept %0d, weak %0d", case_name, case_cycles, res_seq + 1,
                 res_kept, res_weak);
      end
      count++;
    end
    $fclose(cases_file);

    if (count == 0) begin
      fail("no cases read");
    end
    $display("longest burst %0d cycles, %0d fits and %0d statistics checked", longest_cycles, fit_checks,
             statistic_checks);
    if (errors == 0) begin
      $display("PASS: %0d cases", count);
    end else begin
      $fatal(1, "FAIL: %0d errors in %0d cases", errors, count);
    end
    $finish;
  end

endmodule
