// ==============================================================
// gate_ports.svh
// Port signals of anchovy_wlb for netlist testbenches
// ==============================================================

// Clocks and resets
logic           clk_core        = '0;
logic           clk_lrx         = '0;
logic           pclk            = '0;
logic           scan_clk        = '0;
logic           rst_core_n      = '1;
logic           rst_lrx_n       = '1;
logic           rst_apb_n       = '1;

// West AXI4 write slave
logic [7:0]     s_axi_awid      = '0;
logic [39:0]    s_axi_awaddr    = '0;
logic [7:0]     s_axi_awlen     = '0;
logic [2:0]     s_axi_awsize    = '0;
logic [1:0]     s_axi_awburst   = '0;
logic           s_axi_awlock    = '0;
logic [3:0]     s_axi_awcache   = '0;
logic [2:0]     s_axi_awprot    = '0;
logic [3:0]     s_axi_awqos     = '0;
logic           s_axi_awvalid   = '0;
wire            s_axi_awready;
logic [127:0]   s_axi_wdata     = '0;
logic [15:0]    s_axi_wstrb     = '0;
logic           s_axi_wlast     = '0;
logic           s_axi_wvalid    = '0;
wire            s_axi_wready;
wire  [7:0]     s_axi_bid;
wire  [1:0]     s_axi_bresp;
wire            s_axi_bvalid;
logic           s_axi_bready    = '0;

// East AXI4 write master
wire  [7:0]     m_axi_awid;
wire  [39:0]    m_axi_awaddr;
wire  [7:0]     m_axi_awlen;
wire  [2:0]     m_axi_awsize;
wire  [1:0]     m_axi_awburst;
wire            m_axi_awlock;
wire  [3:0]     m_axi_awcache;
wire  [2:0]     m_axi_awprot;
wire  [3:0]     m_axi_awqos;
wire            m_axi_awvalid;
logic           m_axi_awready   = '0;
wire  [127:0]   m_axi_wdata;
wire  [15:0]    m_axi_wstrb;
wire            m_axi_wlast;
wire            m_axi_wvalid;
logic           m_axi_wready    = '0;
logic [7:0]     m_axi_bid       = '0;
logic [1:0]     m_axi_bresp     = '0;
logic           m_axi_bvalid    = '0;
wire            m_axi_bready;

// East PHY transmit
wire  [143:0]   phy_tx_data;
wire            phy_tx_valid;
wire            phy_tx_sof;

// East PHY receive
logic [143:0]   phy_rx_data     = '0;
logic           phy_rx_valid    = '0;
logic           phy_rx_sof      = '0;

// North APB and fault line
logic           apb_psel        = '0;
logic           apb_penable     = '0;
logic           apb_pwrite      = '0;
logic [11:0]    apb_paddr       = '0;
logic [31:0]    apb_pwdata      = '0;
wire  [31:0]    apb_prdata;
wire            apb_pready;
wire            apb_pslverr;
wire            fault;

// South scan
logic           test_mode       = '0;
logic           scan_en         = '0;
logic [15:0]    scan_in         = '0;
wire  [15:0]    scan_out;
