// AXI4-Lite slave and configuration registers of the pclk domain.
module register_block
  import virden_ctm_pkg::*;
#(
  parameter int LANES = 64
) (
  input  logic        pclk,
  input  logic        rst_n,

  // AXI4-LITE SLAVE
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // CONFIGURATION AND STATUS
  output config_t     cfg,
  input  status_t     status,
  output logic        flush_toggle,
  output logic [3:0]  count_clear_toggle,
  output logic [3:0]  sticky_clear_toggle
);

  // RESET VALUES
  localparam config_t CONFIG_RESET = '{
    enable:            1'b0,
    gain:              8'h10,
    if_start:          16'h0000,
    if_length:         16'h0100,
    if_low:            16'h0100,
    if_high:           16'h1000,
    gate_delay_1:      16'h0040,
    gate_delay_2:      16'h0140,
    gate_delay_3:      16'h0240,
    template_offset:   8'h60,
    min_spacing:       16'h0010,
    quality_threshold: 28'h010_0000,
    velocity_scale:    16'h1DA0,
    enc_filter:        4'h0,
    enc_index_clear:   1'b0,
    enc_pitch:         16'h0001
  };

  localparam logic [31:0] ID_VALUE = {16'h5643, 8'h01, 8'(LANES)};

  function automatic logic [15:0] merge_half(
    input logic [15:0] current,
    input logic [15:0] data,
    input logic [1:0]  strobe
  );
    merge_half[7:0]  = strobe[0] ? data[7:0] : current[7:0];
    merge_half[15:8] = strobe[1] ? data[15:8] : current[15:8];
  endfunction

  // HANDSHAKE
  // Every ready is raised only after its valid has been seen, so that AW and W
  // are taken together and no AXI input reaches an AXI output through logic.
  // An idle slave takes a waiting write before a waiting read, unless that
  // read has already been passed over once for a write: then the read goes
  // first, so that a stream of writes holds a read back by one write at most.
  logic [1:0] wake;     // readies stay low for two edges out of reset
  logic       write_ready;
  logic       read_ready;
  logic       idle;
  logic       write_waiting;
  logic       read_waiting;
  logic       read_passed;
  logic       write_first;
  logic       write_accept;
  logic       read_accept;

  assign idle = wake[1] && !write_ready && !read_ready && !s_axi_bvalid && !s_axi_rvalid;
  assign write_waiting = s_axi_awvalid && s_axi_wvalid;
  assign read_waiting = s_axi_arvalid;
  assign write_first = write_waiting && !(read_waiting && read_passed);
  assign write_accept = write_ready && s_axi_awvalid && s_axi_wvalid;
  assign read_accept = read_ready && s_axi_arvalid;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      wake         <= '0;
      write_ready  <= 1'b0;
      read_ready   <= 1'b0;
      read_passed  <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      wake        <= {wake[0], 1'b1};
      write_ready <= idle && write_first;
      read_ready  <= idle && read_waiting && !write_first;
      if (idle && read_waiting) begin
        read_passed <= write_first;
      end

      if (write_accept) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (read_accept) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // REGISTER WRITES
  logic [11:0] write_address;
  logic [31:0] data;
  logic [3:0]  strobe;

  assign write_address = {s_axi_awaddr[11:2], 2'b00};
  assign data = s_axi_wdata;
  assign strobe = s_axi_wstrb;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg                 <= CONFIG_RESET;
      flush_toggle        <= 1'b0;
      count_clear_toggle  <= '0;
      sticky_clear_toggle <= '0;
    end else if (write_accept) begin
      case (write_address)
        ADDR_CTRL: begin
          if (strobe[0]) begin
            cfg.enable   <= data[0];
            flush_toggle <= flush_toggle ^ data[1];
          end
        end

        ADDR_STATUS: begin
          if (strobe[1]) begin
            sticky_clear_toggle <= sticky_clear_toggle ^ data[11:8];
          end
        end

        ADDR_COUNT_CLEAR: begin
          if (strobe[0]) begin
            count_clear_toggle <= count_clear_toggle ^ data[3:0];
          end
        end

        ADDR_ENC_CTRL: begin
          if (strobe[0]) begin
            cfg.enc_filter <= data[3:0];
          end
          if (strobe[1]) begin
            cfg.enc_index_clear <= data[8];
          end
          cfg.enc_pitch <= merge_half(cfg.enc_pitch, data[31:16], strobe[3:2]);
        end

        ADDR_GAIN: begin
          if (strobe[0]) begin
            cfg.gain <= data[7:0];
          end
        end

        ADDR_IF_START:     cfg.if_start <= merge_half(cfg.if_start, data[15:0], strobe[1:0]);
        ADDR_IF_LENGTH:    cfg.if_length <= merge_half(cfg.if_length, data[15:0], strobe[1:0]);
        ADDR_IF_THRESHOLD: begin
          cfg.if_low  <= merge_half(cfg.if_low, data[15:0], strobe[1:0]);
          cfg.if_high <= merge_half(cfg.if_high, data[31:16], strobe[3:2]);
        end
        ADDR_GATE_DELAY_1: cfg.gate_delay_1 <= merge_half(cfg.gate_delay_1, data[15:0], strobe[1:0]);
        ADDR_GATE_DELAY_2: cfg.gate_delay_2 <= merge_half(cfg.gate_delay_2, data[15:0], strobe[1:0]);
        ADDR_GATE_DELAY_3: cfg.gate_delay_3 <= merge_half(cfg.gate_delay_3, data[15:0], strobe[1:0]);

        ADDR_TEMPLATE_OFFSET: begin
          if (strobe[0]) begin
            cfg.template_offset <= data[7:0];
          end
        end

        ADDR_MIN_SPACING: cfg.min_spacing <= merge_half(cfg.min_spacing, data[15:0], strobe[1:0]);

        ADDR_QUALITY_THRESHOLD: begin
          cfg.quality_threshold[15:0] <= merge_half(cfg.quality_threshold[15:0], data[15:0], strobe[1:0]);
          if (strobe[2]) begin
            cfg.quality_threshold[23:16] <= data[23:16];
          end
          if (strobe[3]) begin
            cfg.quality_threshold[27:24] <= data[27:24];
          end
        end

        ADDR_VELOCITY_SCALE: cfg.velocity_scale <= merge_half(cfg.velocity_scale, data[15:0], strobe[1:0]);

        default: ;
      endcase
    end
  end

  // REGISTER READS
  logic [11:0] read_address;
  logic [31:0] read_value;

  assign read_address = {s_axi_araddr[11:2], 2'b00};

  always_comb begin
    case (read_address)
      ADDR_ID:                 read_value = ID_VALUE;
      ADDR_CTRL:               read_value = {30'b0, status.flush_busy, cfg.enable};
      ADDR_STATUS:             read_value = {20'b0,
                                             status.enc_error_seen,
                                             status.high_drop_seen,
                                             status.low_drop_seen,
                                             status.beam_drop_seen,
                                             6'b0,
                                             status.flush_busy,
                                             status.grid_ready};
      ADDR_BEAM_COUNT:         read_value = status.beam_count;
      ADDR_BEAM_DROPS:         read_value = {16'b0, status.beam_drops};
      ADDR_LOW_DROPS:          read_value = {16'b0, status.low_drops};
      ADDR_HIGH_DROPS:         read_value = {16'b0, status.high_drops};
      ADDR_ENC_POSITION:       read_value = status.enc_position;
      ADDR_ENC_ROW:            read_value = {16'b0, status.enc_row};
      ADDR_ENC_INDEX_POSITION: read_value = status.enc_index_position;
      ADDR_ENC_CTRL:           read_value = {cfg.enc_pitch, 7'b0, cfg.enc_index_clear, 4'b0, cfg.enc_filter};
      ADDR_GAIN:               read_value = {24'b0, cfg.gain};
      ADDR_IF_START:           read_value = {16'b0, cfg.if_start};
      ADDR_IF_LENGTH:          read_value = {16'b0, cfg.if_length};
      ADDR_IF_THRESHOLD:       read_value = {cfg.if_high, cfg.if_low};
      ADDR_GATE_DELAY_1:       read_value = {16'b0, cfg.gate_delay_1};
      ADDR_GATE_DELAY_2:       read_value = {16'b0, cfg.gate_delay_2};
      ADDR_GATE_DELAY_3:       read_value = {16'b0, cfg.gate_delay_3};
      ADDR_TEMPLATE_OFFSET:    read_value = {24'b0, cfg.template_offset};
      ADDR_MIN_SPACING:        read_value = {16'b0, cfg.min_spacing};
      ADDR_QUALITY_THRESHOLD:  read_value = {4'b0, cfg.quality_threshold};
      ADDR_VELOCITY_SCALE:     read_value = {16'b0, cfg.velocity_scale};
      default:                 read_value = '0;
    endcase
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rdata <= '0;
    end else if (read_accept) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
