  localparam int MAX_BEATS = 32768;
  localparam int MAX_OCC = 64;
  localparam int TIMEOUT = 2000000;

  logic         clk;
  logic         rst_n;
  logic         scan_en = 1'b0;
  logic [3:0]   pdp_valid;
  logic [3:0]   pdp_head;
  logic [255:0] pdp_data;
  logic         pdp_take;
  logic         occ_valid;
  logic [5:0]   occ_number;
  logic [7:0]   occ_seq;
  logic         occ_mode8;
  logic [9:0]   occ_ncs;
  logic [5:0]   occ_guard;
  logic [7:0]   occ_factor;
  logic         occ_framing;
  logic         occ_done;
  logic         rpt_valid;
  logic         rpt_ready;
  logic [63:0]  rpt_data;
  logic         det_pulse;
  logic         occ_pulse;

  // Ports of a later release are declared by its bench ahead of the include
  peak_picker dut (.*);

  // STIMULUS FILES
  logic [259:0] beats [MAX_BEATS];
  logic [63:0]  occasions [MAX_OCC];
  logic [31:0]  settings [8];
  string        case_dir;
  string        out_path;
  int           out_file;
  int           n_occ;
  int           n_beats;
  int           valid_percent;
  int           ready_percent;
  int           hold_start;
  int           hold_length;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case= given");
    end
    if (!$value$plusargs("out=%s", out_path)) begin
      $fatal(1, "no +out= given");
    end
    $readmemh({case_dir, "/beats.hex"}, beats);
    $readmemh({case_dir, "/occasions.hex"}, occasions);
    $readmemh({case_dir, "/settings.hex"}, settings);
    n_occ = int'(settings[0]);
    n_beats = int'(settings[1]);
    valid_percent = int'(settings[2]);
    ready_percent = int'(settings[3]);
    hold_start = int'(settings[4]);
    hold_length = int'(settings[5]);
    void'($urandom(settings[6]));
    out_file = $fopen(out_path, "w");
  end

  // CLOCK AND RESET
  initial begin
    clk = 1'b0;
    forever #3.255 clk = !clk;
  end

  initial begin
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  // DRIVERS
  int   cycle;
  int   beat_index;
  int   occ_index;
  logic [3:0] lane_on;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      lane_on[i] <= ($urandom_range(99) < valid_percent);
    end
    rpt_ready <= ($urandom_range(99) < ready_percent)
                 && !((cycle >= hold_start) && (cycle < hold_start + hold_length));
  end

  always_comb begin
    pdp_valid = '0;
    pdp_head = '0;
    pdp_data = beats[beat_index][255:0];
    if (rst_n && (beat_index < n_beats)) begin
      pdp_valid = lane_on;
      pdp_head = {4{beats[beat_index][256]}};
    end
    occ_valid = rst_n && (occ_index < n_occ);
    occ_number = occasions[occ_index][5:0];
    occ_seq = occasions[occ_index][15:8];
    occ_mode8 = occasions[occ_index][16];
    occ_framing = occasions[occ_index][17];
    occ_ncs = occasions[occ_index][41:32];
    occ_guard = occasions[occ_index][53:48];
    occ_factor = occasions[occ_index][63:56];
  end

  // MONITOR
  int last_take;
  int reports;
  int detections;
  int detection_reports;
  int occ_pulses;
  int stalls;

  initial begin
    cycle = 0;
    beat_index = 0;
    occ_index = 0;
    last_take = 0;
    reports = 0;
    detections = 0;
    detection_reports = 0;
    occ_pulses = 0;
    stalls = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (pdp_take) begin
        if (pdp_valid != 4'hf) begin
          $error("take without all four lanes valid");
        end
        beat_index <= beat_index + 1;
        if (!pdp_head[0]) begin
          last_take <= cycle;
        end
      end
      if (dut.push_eoo) begin
        $display("FIGURE picker_eoo_cycles %0d", cycle - last_take);
      end
      if (rpt_valid && rpt_ready) begin
        $fdisplay(out_file, "%016x", rpt_data);
        reports <= reports + 1;
        if (rpt_data[63:62] == 2'b01) begin
          detection_reports <= detection_reports + 1;
        end
      end
      if (occ_pulse) begin
        occ_pulses <= occ_pulses + 1;
      end
      if ((dut.state == 4'd4) && (pdp_valid == 4'hf) && !pdp_take) begin
        stalls <= stalls + 1;
      end
      if (det_pulse) begin
        detections <= detections + 1;
      end
      if (occ_done) begin
        occ_index <= occ_index + 1;
      end
      if ((occ_index == n_occ) && (beat_index == n_beats) && !rpt_valid
          && (dut.state == 4'd0)) begin
        $display("picker bench: %0d reports, %0d detections, %0d cycles", reports, detections,
                 cycle);
        $display("FIGURE picker_stall_cycles %0d", stalls);
        // A bench's own end checks come in as a macro, not a task, so that a $fatal in them
        // still reports the bench module as its scope.
`ifdef PICKER_END_CHECKS
        `PICKER_END_CHECKS
`endif
        if ((detections != detection_reports) || (occ_pulses != n_occ)) begin
          $fatal(1, "pulse counts: %0d detection pulses for %0d reports, %0d occasion pulses",
                 detections, detection_reports, occ_pulses);
        end
        $fclose(out_file);
        $finish;
      end
      if (cycle > TIMEOUT) begin
        $fatal(1, "picker bench timed out at beat %0d of %0d, occasion %0d", beat_index,
               n_beats, occ_index);
      end
    end
  end
