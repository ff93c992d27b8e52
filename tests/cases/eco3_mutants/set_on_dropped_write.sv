module bridge_drop_proof (
  (* gclk *) input wire formal_clock,
  input wire        core_clk,
  input wire        fabric_clk,
  input wire        core_rst,
  input wire        fabric_rst,
  input wire        fabric_pin_reset,
  input wire        ahb_hsel,
  input wire [11:0] ahb_haddr,
  input wire [1:0]  ahb_htrans,
  input wire        ahb_hwrite,
  input wire [2:0]  ahb_hsize,
  input wire [31:0] ahb_hwdata,
  input wire        ahb_hready,
  input wire [31:0] register_read_data
);
  wire request, request_write, acknowledge, fabric_reset_notice, fabric_reset_echo, core_reset_notice, core_reset_echo;
  wire [9:0] request_address;
  wire [31:0] request_write_data, acknowledge_read_data, ahb_hrdata;
  wire ahb_hreadyout, ahb_hresp, register_write;
  wire [9:0] register_address;
  wire [31:0] register_write_data;
  wire [1:0] state;
  wire access_write, bridge_clear;

  tess_ahb_slave u_ahb_slave (.clk(fabric_clk), .rst(fabric_rst), .pin_reset(fabric_pin_reset),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata),
    .request(request), .request_address(request_address), .request_write(request_write), .request_write_data(request_write_data),
    .acknowledge(acknowledge), .acknowledge_read_data(acknowledge_read_data),
    .fabric_reset_notice(fabric_reset_notice), .fabric_reset_echo(fabric_reset_echo),
    .core_reset_notice(core_reset_notice), .core_reset_echo(core_reset_echo));

  tess_reg_bridge u_reg_bridge (.clk(core_clk), .rst(core_rst),
    .request(request), .request_address(request_address), .request_write(request_write), .request_write_data(request_write_data),
    .acknowledge(acknowledge), .acknowledge_read_data(acknowledge_read_data),
    .fabric_reset_notice(fabric_reset_notice), .fabric_reset_echo(fabric_reset_echo),
    .core_reset_notice(core_reset_notice), .core_reset_echo(core_reset_echo),
    .register_write(register_write), .register_address(register_address), .register_write_data(register_write_data),
    .register_read_data(register_read_data),
    .state(state), .access_write(access_write), .bridge_clear(bridge_clear));

  // CLOCK RATIO
  // No two rising edges meet, and at least two core_clk rising edges fall
  // between fabric_clk rising edges, as at 889 ps and 2.0 ns. A coincident
  // edge in silicon resolves as one order or the other, which this covers.
  // With one core_clk edge allowed (RELAXED_RATIO) the assertion must fail.
  reg core_clk_before = 1'b0;
  reg fabric_clk_before = 1'b0;
  reg [1:0] core_edges = 2'd0;
  reg [2:0] core_age = 3'd0;
  reg [2:0] fabric_age = 3'd0;

  always @(posedge formal_clock) begin
    core_clk_before   <= core_clk;
    fabric_clk_before <= fabric_clk;
  end

  wire core_rise   = core_clk && !core_clk_before;
  wire fabric_rise = fabric_clk && !fabric_clk_before;

  always @(posedge formal_clock) begin
    if (fabric_rise) core_edges <= 2'd0;
    else if (core_rise && core_edges != 2'd3) core_edges <= core_edges + 2'd1;
    if (core_rise && core_age != 3'd7) core_age <= core_age + 3'd1;
    if (fabric_rise && fabric_age != 3'd7) fabric_age <= fabric_age + 3'd1;
  end

  always @* begin
    assume (!(core_rise && fabric_rise));
`ifdef RELAXED_RATIO
    if (fabric_rise) assume (core_edges >= 2'd1);
`else
    if (fabric_rise) assume (core_edges >= 2'd2);
`endif
  end

  // RESETS AT THE START
  always @* begin
    if (core_age < 3'd4) assume (core_rst);
    if (fabric_age < 3'd4) assume (fabric_rst && fabric_pin_reset);
  end

  // NO WRITE DROPPED IN THE ACCESS CYCLE
  // The mutant differs from the RTL only in a cycle with the access state, a
  // write and the bridge clear, outside the register bank's reset. The
  // covers show that writes reach the access state and that a fabric
  // reset's notice reaches the core.
  always @* begin
    if (core_age >= 3'd4 && fabric_age >= 3'd4) begin
      assert (!(state == 2'd1 && access_write && bridge_clear && !core_rst));
      cover (state == 2'd1 && access_write && !bridge_clear && !core_rst);
      cover (state == 2'd2 && fabric_reset_notice);
    end
  end
endmodule
