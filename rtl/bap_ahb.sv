module bap_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  input  logic        clk,
  input  logic        rst,
  input  logic        irq,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ready,
  input  logic [31:0] reg_rdata
);

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_DATA,
    BUS_REQUEST,
    BUS_ERROR1,
    BUS_ERROR2
  } bus_state_t;

  // fabric reset
  logic hrst;

  assign hrst = ~hresetn & ~test_mode;

  // reset handshake between the domains
  // the core holds core_down until the fabric has answered, so a short core reset cannot be missed
  // the other synchronizers take their own domain's reset only, and the flops they feed take both
  logic core_down;
  logic core_down_h;
  logic fabric_down;
  logic fabric_down_c;
  logic [1:0] down_age;
  logic down_answered;
  logic answer_fresh;
  logic xrst_h;
  logic xrst_c;

  // An answer counts once core_down has been high for two core edges, when the
  // synchronizer holds a sample taken after this reset began. It is kept until
  // core_down falls, because fabric_down drops for a cycle after hresetn rises.
  assign answer_fresh = down_age[1] && fabric_down_c;

  // no core reset here, so that an answer during a long core reset ends core_down in its first cycle
  always_ff @(posedge clk) begin
    down_age <= core_down ? {down_age[0], 1'b1} : 2'b00;
    down_answered <= core_down && (down_answered || answer_fresh);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_down <= 1'b1;
    end else if (down_answered || answer_fresh) begin
      core_down <= 1'b0;
    end
  end

  bap_sync u_sync_core_down (
    .clk (hclk),
    .rst (hrst),
    .d   (core_down),
    .q   (core_down_h)
  );

  assign xrst_h = hrst | core_down_h;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      fabric_down <= 1'b1;
    end else begin
      fabric_down <= core_down_h;
    end
  end

  // the answer must pass during a core reset, so this synchronizer has no reset
  bap_sync u_sync_fabric_down (
    .clk (clk),
    .rst (1'b0),
    .d   (fabric_down),
    .q   (fabric_down_c)
  );

  assign xrst_c = rst | core_down | fabric_down_c;

  // address phase
  bus_state_t  bus_state;
  logic        bus_ready;
  logic        accept;
  logic        bad_access;
  logic        access_write;
  logic [15:2] access_addr;
  logic        req;
  logic        raise;
  logic        ack_h;
  logic [1:0]  ack_hold;
  logic        fabric_write;
  logic [15:2] fabric_addr;
  logic [31:0] fabric_wdata;
  logic [31:0] core_rdata;
  logic        req_c;
  logic        ack;
  logic        serving;
  logic        bus_busy;
  logic        issue;

  assign accept = bus_ready && ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign bad_access = ahb_hsize != 3'b010 || core_down_h;

  always_ff @(posedge hclk) begin
    if (accept) begin
      access_write <= ahb_hwrite;
      access_addr <= ahb_haddr[15:2];
    end
  end

  // bus state
  always_ff @(posedge hclk) begin
    if (hrst) begin
      bus_state <= BUS_IDLE;
      bus_ready <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (bus_state)
        BUS_DATA, BUS_REQUEST: begin
          if (core_down_h) begin
            bus_state <= BUS_ERROR1;
            ahb_hresp <= 1'b1;
          end else if (bus_state == BUS_DATA && !ack_h) begin
            bus_state <= BUS_REQUEST;
          end else if (bus_state == BUS_REQUEST && ack_h) begin
            bus_state <= BUS_IDLE;
            bus_ready <= 1'b1;
          end
        end
        BUS_ERROR1: begin
          bus_state <= BUS_ERROR2;
          bus_ready <= 1'b1;
        end
        default: begin
          ahb_hresp <= 1'b0;
          if (accept && bad_access) begin
            bus_state <= BUS_ERROR1;
            bus_ready <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (accept) begin
            bus_state <= BUS_DATA;
            bus_ready <= 1'b0;
          end else begin
            bus_state <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  assign ahb_hreadyout = bus_ready;

  // request level, raised only after the last acknowledge has fallen
  assign raise = !xrst_h && bus_state == BUS_DATA && !ack_h;

  always_ff @(posedge hclk) begin
    if (xrst_h) begin
      req <= 1'b0;
    end else if (raise) begin
      req <= 1'b1;
    end else if (bus_state == BUS_REQUEST && ack_h) begin
      req <= 1'b0;
    end
  end

  // Loaded only as the request rises, and never reset, because the core side can
  // still issue on its synchronized request for three core cycles after hresetn.
  always_ff @(posedge hclk) begin
    if (raise) begin
      fabric_write <= access_write;
      fabric_addr <= access_addr;
      fabric_wdata <= ahb_hwdata;
    end
  end

  // An acknowledge to a request that hresetn cut can rise, or stay high, for up
  // to four core cycles after the reset edge. Its synchronizer is held clear
  // for two more hclk edges, so that the next request never takes it.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      ack_hold <= 2'b11;
    end else begin
      ack_hold <= {ack_hold[0], 1'b0};
    end
  end

  bap_sync u_sync_ack (
    .clk (hclk),
    .rst (hrst | ack_hold[1]),
    .d   (ack),
    .q   (ack_h)
  );

  // read data
  always_ff @(posedge hclk) begin
    if (hrst) begin
      ahb_hrdata <= '0;
    end else if (bus_state == BUS_REQUEST && ack_h && !core_down_h) begin
      ahb_hrdata <= core_rdata;
    end
  end

  // core side of the handshake
  bap_sync u_sync_req (
    .clk (clk),
    .rst (rst),
    .d   (req),
    .q   (req_c)
  );

  assign issue = req_c && !ack && !serving && !bus_busy && !xrst_c;

  always_ff @(posedge clk) begin
    if (xrst_c) begin
      serving <= 1'b0;
      ack <= 1'b0;
    end else if (issue) begin
      serving <= 1'b1;
    end else if (serving && reg_ready) begin
      serving <= 1'b0;
      ack <= 1'b1;
    end else if (!req_c) begin
      ack <= 1'b0;
    end
  end

  // register bus
  // bus_busy follows the core reset alone, so an answer to an access cut off by a fabric reset is absorbed
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_busy <= 1'b0;
    end else if (issue) begin
      bus_busy <= 1'b1;
    end else if (reg_ready) begin
      bus_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_valid <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      reg_valid <= issue;
      if (issue) begin
        reg_write <= fabric_write;
        reg_addr <= fabric_addr;
        reg_wdata <= fabric_wdata;
      end
    end
  end

  // loaded only as the acknowledge rises, and kept through a core reset, because
  // the fabric side can take it for two hclk edges before it sees core_down
  always_ff @(posedge clk) begin
    if (serving && reg_ready && !xrst_c) begin
      core_rdata <= reg_rdata;
    end
  end

  // interrupt
  logic irq_c;
  logic irq_h;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_c <= 1'b0;
    end else begin
      irq_c <= irq;
    end
  end

  bap_sync u_sync_irq (
    .clk (hclk),
    .rst (hrst),
    .d   (irq_c),
    .q   (irq_h)
  );

  always_ff @(posedge hclk) begin
    if (hrst) begin
      ahb_irq <= 1'b0;
    end else begin
      ahb_irq <= irq_h;
    end
  end

endmodule
