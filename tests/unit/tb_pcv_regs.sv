// ----------------------------------------------------------------------------
// tb_pcv_regs.sv : register interface across both clocks
// ----------------------------------------------------------------------------

module tb_pcv_regs;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_pin_rst_n;
  logic apb_pin_rst_n;
  logic scan_mode = 1'b0;
  logic core_rst_n;
  logic apb_rst_n;
  real  apb_phase;

  // Minimum reset length of the specification
  localparam realtime ResetLength = 80ns;

  always #4.715 core_clk = ~core_clk;

  initial begin
    apb_phase = real'($urandom_range(19000)) / 1000.0;
    #(apb_phase * 1ns);
    forever #10 apb_clk = ~apb_clk;
  end

  pcv_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_pin_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  pcv_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n_in  (apb_pin_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = 12'h0;
  logic [31:0] pwdata = 32'h0;
  logic [3:0]  pstrb = 4'h0;
  logic [2:0]  pprot = 3'h0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  logic        bridge_ready;
  logic        request_valid;
  logic        request_write;
  logic [8:0]  request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_strb;
  logic        response_valid;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        ctrl_enable;
  logic        status_enabled;
  logic        status_drained;
  logic        record_pulse;
  logic        discard_pulse;
  logic        answer_rst_n;

  logic        access_rst_n;
  logic        access_valid;
  logic        access_write;
  logic [8:0]  access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_strb;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;
  logic        core_enable;
  logic        core_drained = 1'b1;
  logic        ev_record = 1'b0;
  logic        ev_discard = 1'b0;

  logic        setup_swap_iq;
  logic        setup_negate_q;
  logic        setup_fixed_ref;
  logic [31:0] setup_chirp_start;
  logic [31:0] setup_chirp_rate;
  logic        twl_en;
  logic        twl_we;
  logic [7:0]  twl_addr;
  logic [31:0] twl_wdata;
  logic [3:0]  twl_wmask;
  logic [31:0] twl_rdata;
  logic [31:0] twiddle_p1_rdata;

  localparam logic [31:0] FitStart = 32'h0123_4567;
  localparam logic [31:0] FitRate = 32'hFEDC_BA98;

  pcv_apb #(
    .LANES (4)
  ) u_apb (
    .clk            (apb_clk),
    .rst_n          (apb_rst_n),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .pstrb          (pstrb),
    .pprot          (pprot),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .irq            (irq),
    .bridge_ready   (bridge_ready),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_strb   (request_strb),
    .response_valid (response_valid),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .ctrl_enable    (ctrl_enable),
    .status_enabled (status_enabled),
    .status_drained (status_drained),
    .record_pulse   (record_pulse),
    .discard_pulse  (discard_pulse),
    .scan_mode      (scan_mode),
    .answer_rst_n   (answer_rst_n)
  );

  pcv_cdc_bridge u_bridge (
    .core_pin_rst_n (core_pin_rst_n),
    .apb_pin_rst_n  (apb_pin_rst_n),
    .scan_mode      (scan_mode),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .answer_rst_n   (answer_rst_n),
    .bridge_ready   (bridge_ready),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_strb   (request_strb),
    .response_valid (response_valid),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .ctrl_enable    (ctrl_enable),
    .status_enabled (status_enabled),
    .status_drained (status_drained),
    .record_pulse   (record_pulse),
    .discard_pulse  (discard_pulse),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .access_rst_n   (access_rst_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_strb    (access_strb),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .core_enable    (core_enable),
    .core_drained   (core_drained),
    .ev_record      (ev_record),
    .ev_discard     (ev_discard)
  );

  pcv_core_regs u_core_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (1'b0),
    .table_rst_n       (access_rst_n),
    .scan_mode         (scan_mode),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_strb       (access_strb),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .access_error      (access_error),
    .core_enable       (core_enable),
    .core_drained      (core_drained),
    .ev_record         (ev_record),
    .ev_discard        (ev_discard),
    .fit_start         (FitStart),
    .fit_rate          (FitRate),
    .setup_swap_iq     (setup_swap_iq),
    .setup_negate_q    (setup_negate_q),
    .setup_fixed_ref   (setup_fixed_ref),
    .setup_chirp_start (setup_chirp_start),
    .setup_chirp_rate  (setup_chirp_rate),
    .twl_en            (twl_en),
    .twl_we            (twl_we),
    .twl_addr          (twl_addr),
    .twl_wdata         (twl_wdata),
    .twl_wmask         (twl_wmask),
    .twl_rdata         (twl_rdata)
  );

  pcv_sram_256x32 u_twiddle (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .p0_en     (twl_en),
    .p0_we     (twl_we),
    .p0_wmask  (twl_wmask),
    .p0_addr   (twl_addr),
    .p0_wdata  (twl_wdata),
    .p0_rdata  (twl_rdata),
    .p1_en     (1'b0),
    .p1_addr   (8'h0),
    .p1_rdata  (twiddle_p1_rdata)
  );

  defparam u_twiddle.u_macro.VERBOSE = 0;

  // ==========================================================================
  // Checks and counters
  // ==========================================================================

  int errors = 0;
  int table_accesses = 0;

  always @(posedge core_clk) begin
    if (twl_en === 1'b1) begin
      table_accesses++;
    end
  end

  // irq and every APB output are 0 while apb_clk logic is in reset. Checked
  // on the falling edge because a random start may hold the reset low with
  // no falling reset edge, and the model then clears at the first clock edge.
  always @(negedge apb_clk) begin
    if (apb_rst_n === 1'b0 && (irq !== 1'b0 || pready !== 1'b0 || pslverr !== 1'b0)) begin
      $error("APB outputs active in reset: rst %b irq %b pready %b pslverr %b", apb_rst_n, irq, pready, pslverr);
      errors++;
    end
  end

  task automatic check(input logic [31:0] got, input logic [31:0] expected, input string what);
    if (got !== expected) begin
      $error("%s: %h, expected %h", what, got, expected);
      errors++;
    end
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  typedef struct {
    logic [31:0] rdata;
    logic        error;
    int          waits;
    bit          aborted;
  } apb_result_t;

  // Drives after the edge and samples at the edge; an APB pin reset ends the
  // transfer on the master side.
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [3:0] strb, output apb_result_t result);
    result.rdata = 'x;
    result.error = 1'bx;
    result.waits = 0;
    result.aborted = 1'b0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    pstrb = write ? strb : 4'h0;
    pprot = 3'($urandom);
    @(posedge apb_clk);
    #1 penable = 1'b1;
    forever begin
      @(posedge apb_clk);
      if (!apb_pin_rst_n) begin
        result.aborted = 1'b1;
        break;
      end
      if (pready) begin
        result.rdata = prdata;
        result.error = pslverr;
        break;
      end
      result.waits++;
      if (result.waits > 100) begin
        $error("transfer to %h hangs", addr);
        errors++;
        break;
      end
    end
    #1 psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input logic expected_error);
    apb_result_t result;
    apb_transfer(1'b1, addr, wdata, 4'hF, result);
    if (result.error !== expected_error) begin
      $error("write %h: pslverr %b, expected %b", addr, result.error, expected_error);
      errors++;
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, output logic error);
    apb_result_t result;
    apb_transfer(1'b0, addr, 32'h0, 4'h0, result);
    rdata = result.rdata;
    error = result.error;
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input logic expected_error);
    logic [31:0] rdata;
    logic        error;
    apb_read(addr, rdata, error);
    if (error !== expected_error) begin
      $error("read %h: pslverr %b, expected %b", addr, error, expected_error);
      errors++;
    end
    if (rdata !== expected) begin
      $error("read %h: %h, expected %h", addr, rdata, expected);
      errors++;
    end
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    logic        error;
    for (int i = 0; i < 50; i++) begin
      apb_read(12'h004, status, error);
      if (status[2] === 1'b1) begin
        return;
      end
    end
    $error("CORE_READY never set");
    errors++;
  endtask

  task automatic core_event(input bit discard, input int count, input int spacing);
    for (int i = 0; i < count; i++) begin
      @(posedge core_clk);
      #1;
      ev_record = !discard;
      ev_discard = discard;
      @(posedge core_clk);
      #1;
      ev_record = 1'b0;
      ev_discard = 1'b0;
      repeat (spacing) @(posedge core_clk);
    end
  endtask

  // ==========================================================================
  // Reset sweeps
  // ==========================================================================

  logic [31:0] table_shadow [0:255];
  logic [31:0] setup_shadow;
  int          cut_outcome [0:2];

  // One remote access with a reset of one or both domains started at offset
  // after the setup phase, then an access in the first cycle after release.
  task automatic reset_during_access(input int kind, input realtime offset, input bit hit_core, input bit hit_apb);
    apb_result_t cut;
    apb_result_t first;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [7:0]  word;
    int          accesses_before;

    word = 8'($urandom_range(1, 255));
    wdata = $urandom;
    addr = (kind == 0) ? 12'h020 : {2'b01, word, 2'b00};
    accesses_before = table_accesses;

    fork
      apb_transfer(kind != 2, addr, wdata, 4'hF, cut);
      begin
        #(offset);
        core_pin_rst_n = ~hit_core;
        apb_pin_rst_n = ~hit_apb;
        #(ResetLength);
        core_pin_rst_n = 1'b1;
        apb_pin_rst_n = 1'b1;
      end
    join

    // The cut transfer ends: aborted by its own reset, refused, or done
    cut_outcome[cut.aborted ? 2 : (cut.error === 1'b1 ? 1 : 0)]++;
    if (!cut.aborted && cut.error === 1'b0 && kind == 1) begin
      table_shadow[word] = wdata;
    end
    if (!cut.aborted && cut.error === 1'b0 && kind == 2 && cut.rdata !== table_shadow[word]) begin
      $error("read done before the reset returned %h, expected %h", cut.rdata, table_shadow[word]);
      errors++;
    end
    if (!cut.aborted && !(cut.error === 1'b0 || cut.error === 1'b1)) begin
      $error("cut transfer ended with pslverr %b", cut.error);
      errors++;
    end
    if (hit_apb && !cut.aborted && offset > 1ns && cut.waits > 0 && cut.error !== 1'b0) begin
      $error("APB reset left the transfer waiting");
      errors++;
    end

    // First cycle after release: the bridge is still held, so PSLVERR
    if (!(core_pin_rst_n && apb_pin_rst_n)) begin
      wait (core_pin_rst_n && apb_pin_rst_n);
    end
    @(posedge apb_clk);
    #1;
    apb_transfer(1'b0, 12'h020, 32'h0, 4'h0, first);
    if (first.error !== 1'b1) begin
      $error("access in the first cycle after release: pslverr %b", first.error);
      errors++;
    end
    if (first.waits > 3) begin
      $error("access in the first cycle after release waited %0d cycles", first.waits);
      errors++;
    end

    // Then normal service, with no replayed access and no false event
    wait_core_ready();
    if (hit_apb) begin
      apb_write(12'h00C, 32'h3, 1'b0);
    end
    repeat (20) @(posedge core_clk);
    if (table_accesses - accesses_before > 1) begin
      $error("table accessed %0d times for one transfer", table_accesses - accesses_before);
      errors++;
    end
    if (irq !== 1'b0) begin
      $error("false interrupt after reset");
      errors++;
    end
    read_expect(12'h008, 32'h0, 1'b0);
    if (hit_core) begin
      setup_shadow = 32'h0;
    end else if (kind == 0 && !cut.aborted && cut.error === 1'b0) begin
      setup_shadow = wdata & 32'h7;
    end
    if (hit_core || kind != 0) begin
      read_expect(12'h020, setup_shadow, 1'b0);
    end else begin
      // An APB reset may or may not let a cut setup write finish
      logic [31:0] value;
      logic        error;
      apb_read(12'h020, value, error);
      if (value !== setup_shadow && value !== (wdata & 32'h7)) begin
        $error("SETUP %h after a cut write of %h", value, wdata);
        errors++;
      end
      setup_shadow = value;
    end
    if (kind == 1) begin
      logic [31:0] value;
      logic        error;
      apb_read({2'b01, word, 2'b00}, value, error);
      if (value !== table_shadow[word] && value !== wdata) begin
        $error("twiddle %0d holds %h after a cut write", word, value);
        errors++;
      end
      table_shadow[word] = value;
    end
    read_expect(12'h400, table_shadow[0], 1'b0);
    apb_write(12'h404, table_shadow[1] ^ 32'h1, 1'b0);
    table_shadow[1] = table_shadow[1] ^ 32'h1;
    read_expect(12'h404, table_shadow[1], 1'b0);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] rdata;
    logic        error;
    apb_result_t result;

    // Random or unknown state first, then both resets together
    core_pin_rst_n = 1'b1;
    apb_pin_rst_n = 1'b1;
    #3ns;
    core_pin_rst_n = 1'b0;
    apb_pin_rst_n = 1'b0;
    #(ResetLength);
    core_pin_rst_n = 1'b1;
    apb_pin_rst_n = 1'b1;
    repeat (2) @(posedge apb_clk);
    #1;

    // Local registers
    read_expect(12'h010, 32'h5043_5604, 1'b0);
    read_expect(12'h000, 32'h0, 1'b0);
    apb_transfer(1'b1, 12'h000, 32'h1, 4'h0, result);
    read_expect(12'h000, 32'h0, 1'b0);
    apb_transfer(1'b1, 12'h000, 32'hFFFF_FFFF, 4'h1, result);
    if (result.waits != 0) begin
      $error("local write took %0d wait states", result.waits);
      errors++;
    end
    read_expect(12'h000, 32'h1, 1'b0);
    apb_write(12'h000, 32'h0, 1'b0);
    apb_write(12'h00C, 32'hFFFF_FFFF, 1'b0);
    read_expect(12'h00C, 32'h3, 1'b0);
    apb_write(12'h00C, 32'h0, 1'b0);
    apb_write(12'h010, 32'h0, 1'b1);
    apb_write(12'h004, 32'h0, 1'b1);
    read_expect(12'h010, 32'h5043_5604, 1'b0);
    wait_core_ready();
    read_expect(12'h004, 32'h6, 1'b0);
    read_expect(12'h014, 32'h0, 1'b1);
    read_expect(12'h02C, 32'h0, 1'b1);
    read_expect(12'h3FC, 32'h0, 1'b1);
    read_expect(12'h800, 32'h0, 1'b1);
    read_expect(12'hFFC, 32'h0, 1'b1);
    apb_write(12'h018, 32'h1, 1'b1);
    apb_transfer(1'b0, 12'h01C, 32'h0, 4'h0, result);
    if (result.waits != 0 || result.error !== 1'b1) begin
      $error("unmapped read: %0d waits, pslverr %b", result.waits, result.error);
      errors++;
    end

    // Remote writes while disabled and drained
    apb_write(12'h020, 32'h0000_0005, 1'b0);
    apb_write(12'h024, 32'h1234_5678, 1'b0);
    apb_write(12'h028, 32'h8765_4321, 1'b0);
    apb_transfer(1'b1, 12'h024, 32'hAA00_BB00, 4'b1010, result);
    read_expect(12'h020, 32'h5, 1'b0);
    read_expect(12'h024, 32'hAA34_BB78, 1'b0);
    read_expect(12'h028, 32'h8765_4321, 1'b0);
    check(setup_swap_iq, 1'b1, "setup_swap_iq");
    check(setup_negate_q, 1'b0, "setup_negate_q");
    check(setup_fixed_ref, 1'b1, "setup_fixed_ref");
    check(setup_chirp_start, 32'hAA34_BB78, "setup_chirp_start");
    check(setup_chirp_rate, 32'h8765_4321, "setup_chirp_rate");
    read_expect(12'h038, FitStart, 1'b0);
    read_expect(12'h03C, FitRate, 1'b0);
    apb_write(12'h038, 32'h0, 1'b1);
    apb_write(12'h030, 32'h0, 1'b1);
    read_expect(12'h038, FitStart, 1'b0);
    read_expect(12'h030, 32'h0, 1'b0);
    apb_write(12'h020, 32'h0, 1'b0);
    setup_shadow = 32'h0;

    // Twiddle window
    for (int k = 0; k < 256; k++) begin
      table_shadow[k] = $urandom;
      apb_write({2'b01, 8'(k), 2'b00}, table_shadow[k], 1'b0);
    end
    for (int k = 0; k < 256; k += 17) begin
      read_expect({2'b01, 8'(k), 2'b00}, table_shadow[k], 1'b0);
    end
    apb_transfer(1'b1, 12'h7FC, 32'h0000_00EE, 4'b0001, result);
    table_shadow[255][7:0] = 8'hEE;
    read_expect(12'h7FC, table_shadow[255], 1'b0);

    // Remote writes refused while enabled
    apb_write(12'h000, 32'h1, 1'b0);
    for (int i = 0; i < 10; i++) begin
      apb_read(12'h004, rdata, error);
    end
    check(rdata, 32'h7, "STATUS while enabled");
    apb_write(12'h020, 32'h7, 1'b1);
    apb_write(12'h024, 32'h0, 1'b1);
    apb_write(12'h440, 32'h0, 1'b1);
    read_expect(12'h440, 32'h0, 1'b1);
    read_expect(12'h020, 32'h0, 1'b0);
    read_expect(12'h024, 32'hAA34_BB78, 1'b0);
    check(setup_chirp_start, 32'hAA34_BB78, "chirp start kept");

    // Refused while disabled but not drained
    apb_write(12'h000, 32'h0, 1'b0);
    core_drained = 1'b0;
    for (int i = 0; i < 10; i++) begin
      apb_read(12'h004, rdata, error);
    end
    check(rdata, 32'h4, "STATUS while draining");
    apb_write(12'h028, 32'h0, 1'b1);
    apb_write(12'h444, 32'h0, 1'b1);
    read_expect(12'h028, 32'h8765_4321, 1'b0);
    core_drained = 1'b1;
    read_expect(12'h444, table_shadow[17], 1'b0);

    // Events, interrupt and counters
    apb_write(12'h00C, 32'h1, 1'b0);
    core_event(1'b0, 1, 0);
    repeat (10) @(posedge apb_clk);
    read_expect(12'h008, 32'h1, 1'b0);
    check(irq, 1'b1, "irq on record");
    core_event(1'b1, 1, 0);
    repeat (10) @(posedge apb_clk);
    read_expect(12'h008, 32'h3, 1'b0);
    apb_write(12'h008, 32'h1, 1'b0);
    read_expect(12'h008, 32'h2, 1'b0);
    check(irq, 1'b0, "irq after clear");
    apb_write(12'h008, 32'h2, 1'b0);
    core_event(1'b0, 12, 0);
    read_expect(12'h030, 32'd13, 1'b0);
    read_expect(12'h034, 32'd1, 1'b0);
    repeat (10) @(posedge apb_clk);
    read_expect(12'h008, 32'h1, 1'b0);
    apb_write(12'h008, 32'h3, 1'b0);

    // Two events in consecutive core cycles, at several phases, are never
    // both lost
    for (int trial = 0; trial < 20; trial++) begin
      repeat (trial % 5) @(posedge core_clk);
      #1 ev_record = 1'b1;
      repeat (2) @(posedge core_clk);
      #1 ev_record = 1'b0;
      repeat (10) @(posedge apb_clk);
      read_expect(12'h008, 32'h1, 1'b0);
      apb_write(12'h008, 32'h1, 1'b0);
    end
    read_expect(12'h030, 32'd53, 1'b0);
    apb_write(12'h00C, 32'h3, 1'b0);

    // Access while the core is in reset ends at once
    core_pin_rst_n = 1'b0;
    repeat (5) @(posedge apb_clk);
    #1;
    apb_transfer(1'b0, 12'h030, 32'h0, 4'h0, result);
    if (result.error !== 1'b1 || result.waits != 0) begin
      $error("access in core reset: pslverr %b after %0d waits", result.error, result.waits);
      errors++;
    end
    apb_transfer(1'b1, 12'h404, 32'h0, 4'hF, result);
    if (result.error !== 1'b1 || result.waits != 0) begin
      $error("twiddle write in core reset: pslverr %b after %0d waits", result.error, result.waits);
      errors++;
    end
    read_expect(12'h010, 32'h5043_5604, 1'b0);
    read_expect(12'h004, 32'h0, 1'b0);
    core_pin_rst_n = 1'b1;
    wait_core_ready();
    read_expect(12'h030, 32'h0, 1'b0);
    read_expect(12'h024, 32'h0, 1'b0);
    read_expect(12'h404, table_shadow[1], 1'b0);

    // Each reset alone and both together, started at every 4 ns of a
    // setup write, a twiddle write and a twiddle read
    for (int hit = 1; hit <= 3; hit++) begin
      cut_outcome = '{0, 0, 0};
      for (int kind = 0; kind < 3; kind++) begin
        for (int step = 0; step < 55; step++) begin
          reset_during_access(kind, step * 4ns, hit[0], hit[1]);
        end
      end
      $display("reset %s: cut transfers %0d done, %0d refused, %0d aborted",
               hit == 1 ? "core" : (hit == 2 ? "apb" : "both"), cut_outcome[0], cut_outcome[1], cut_outcome[2]);
    end

    if (errors == 0) begin
      $display("TEST PASS tb_pcv_regs");
    end else begin
      $fatal(1, "TEST FAIL tb_pcv_regs: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $fatal(1, "TEST FAIL tb_pcv_regs: watchdog");
  end

endmodule
