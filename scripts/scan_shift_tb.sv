module scan_shift_tb;

  localparam int MAX_CYCLES = 16384;

  // PORTS
  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic         patch_valid = 1'b0;
  wire          patch_ready;
  logic [91:0]  patch_data = '0;
  wire          patch_tag_valid;
  logic         patch_tag_ready = 1'b0;
  wire  [34:0]  patch_tag_data;
  wire          index_valid;
  logic         index_ready = 1'b0;
  wire  [3:0]   index_count;
  wire  [191:0] index_data;
  logic [7:0]   vreq_valid = '0;
  logic [87:0]  vreq_slot = '0;
  wire          vreq_ready;
  logic         vrel_valid = 1'b0;
  logic [10:0]  vrel_ptr = '0;
  wire  [7:0]   vrd_valid;
  wire  [511:0] vrd_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b0;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;

  laholm_tess dut (.*);

  logic [7:0] stimulus [MAX_CYCLES];
  logic [7:0] response [MAX_CYCLES];
  string      stimulus_file;
  int         cycles;

  // SHIFT
  // Both clocks run together at one period. Each scan input is applied after the
  // falling edge and each scan output is sampled just before the next rising edge.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR missing +stimulus or +cycles");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SHIFT ERROR %0d cycles exceed %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    #10;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      response[cycle] = scan_out;
      core_clk = 1'b1;
      fabric_clk = 1'b1;
      #5;
      core_clk = 1'b0;
      fabric_clk = 1'b0;
      #1;
    end
    for (int chain = 0; chain < 8; chain++) begin
      $write("CHAIN %0d ", chain);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        $write("%b", response[cycle][chain]);
      end
      $write("\n");
    end
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
