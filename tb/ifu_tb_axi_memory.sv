// AXI4 read memory for the testbench, serving the program image
module ifu_tb_axi_memory (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        rst_n,
  input  logic        m_axi_arvalid,
  output logic        m_axi_arready,
  input  logic [31:0] m_axi_araddr,
  input  logic [0:0]  m_axi_arid,
  input  logic [7:0]  m_axi_arlen,
  input  logic [2:0]  m_axi_arsize,
  input  logic [1:0]  m_axi_arburst,
  input  logic [3:0]  m_axi_arcache,
  input  logic [2:0]  m_axi_arprot,
  output logic        m_axi_rvalid,
  input  logic        m_axi_rready,
  output logic [63:0] m_axi_rdata,
  output logic [1:0]  m_axi_rresp,
  output logic        m_axi_rlast,
  output logic [0:0]  m_axi_rid
);

  import ifu_tb_pkg::*;

  ifu_axi_agent agent;

  // rst_n half a cycle before each edge, so that a reset falling in the
  // edge's own time step is judged from the next edge on
  logic rst_n_before;

  always @(negedge axi_clk)
    rst_n_before <= rst_n;

  initial begin
    agent = null;
    rst_n_before = 1'b1;
    m_axi_arready = 1'b0;
    m_axi_rvalid = 1'b0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b0;
    m_axi_rid = '0;
  end

  always @(posedge axi_clk) begin
    bit arready;
    bit rvalid;
    logic [63:0] rdata;
    logic [1:0] rresp;
    bit rlast;
    if (bench != null && (agent == null || agent.bench != bench))
      agent = new(bench);
    if (agent != null && !bench.finished) begin
      agent.axi_edge(axi_rst_n, rst_n, rst_n_before, m_axi_arvalid, m_axi_araddr, m_axi_arid, m_axi_arlen,
                     m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot, m_axi_rready, arready, rvalid,
                     rdata, rresp, rlast);
      m_axi_arready <= arready;
      m_axi_rvalid <= rvalid;
      m_axi_rdata <= rdata;
      m_axi_rresp <= rresp;
      m_axi_rlast <= rlast;
    end
  end

endmodule
