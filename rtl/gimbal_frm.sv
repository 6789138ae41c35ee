// Top level of Gimbal-FRM with port intake, configuration, tenant totals, event queue, TAP and MBIST around four slices.
module gimbal_frm
  import frm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // descriptors
  input  logic         desc0_valid,
  output logic         desc0_ready,
  input  logic [127:0] desc0_data,
  input  logic         desc1_valid,
  output logic         desc1_ready,
  input  logic [127:0] desc1_data,
  input  logic         desc2_valid,
  output logic         desc2_ready,
  input  logic [127:0] desc2_data,
  input  logic         desc3_valid,
  output logic         desc3_ready,
  input  logic [127:0] desc3_data,

  // records
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [63:0]  rec_data,

  // TAP
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  // scan
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,            // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESET AND MBIST CONTROL
  logic reset_sync;
  logic close;
  logic reset;
  logic open;
  logic sweep_done;
  logic mbist_hold;
  logic engine_start;
  logic bist_active;
  logic mbist_done;
  logic tap_start;
  logic start_request;
  logic [PORTS-1:0] slice_done;
  logic tenant_done;
  logic event_done;
  logic [PORTS-1:0] tenant_sweeping;

  assign sweep_done = !(|tenant_sweeping);

  frm_reset_control u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .mbist_hold (mbist_hold),
    .sweep_done (sweep_done),
    .reset_sync (reset_sync),
    .close      (close),
    .reset      (reset),
    .open       (open)
  );

  // The TAP's start is blocked in scan mode so that tck cannot disturb a capture.
  assign start_request = tap_start && !scan_mode;

  frm_mbist_control u_mbist (
    .clk          (clk),
    .reset        (reset_sync),
    .start_request(start_request),
    .slice_done   (slice_done),
    .tenant_done  (tenant_done),
    .event_done   (event_done),
    .hold         (mbist_hold),
    .engine_start (engine_start),
    .bist_active  (bist_active),
    .done         (mbist_done)
  );

  // TAP
  logic [MACROS-1:0] macro_fail;
  logic [8*MACROS-1:0] macro_address;
  logic [STATUS_W-1:0] mbist_status;

  assign mbist_status = {macro_address, macro_fail, mbist_done};

  frm_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .mbist_start (tap_start),
    .mbist_done  (mbist_done),
    .mbist_status(mbist_status)
  );

  // PORT INTAKE
  logic [PORTS-1:0] slice_desc_valid;
  logic [PORTS-1:0] slice_desc_ready;
  logic [DESC_W-1:0] slice_desc_data [PORTS];
  logic [PORTS-1:0] slice_desc_op;
  logic [PORTS-1:0] inject_valid;
  logic [DESC_W-1:0] inject_data;
  logic [PORTS-1:0] inject_taken;
  logic config_free;
  logic config_accept;
  logic [PORTS-1:0] error_valid;
  logic [PORTS*64-1:0] error_data;
  logic [PORTS-1:0] error_grant;
  logic [PORTS*32-1:0] drops;
  /* verilator lint_off UNUSEDSIGNAL */
  logic port1_config_accept;                             // only port 0 takes configuration packets
  logic port2_config_accept;
  logic port3_config_accept;
  /* verilator lint_on UNUSEDSIGNAL */

  frm_port_intake #(.PORT(0)) u_port0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .reset        (reset),
    .close        (close),
    .open         (open),
    .desc_valid   (desc0_valid),
    .desc_ready   (desc0_ready),
    .desc_data    (desc0_data),
    .slice_valid  (slice_desc_valid[0]),
    .slice_ready  (slice_desc_ready[0]),
    .slice_data   (slice_desc_data[0]),
    .slice_op     (slice_desc_op[0]),
    .inject_valid (inject_valid[0]),
    .inject_data  (inject_data),
    .inject_taken (inject_taken[0]),
    .config_free  (config_free),
    .config_accept(config_accept),
    .error_valid  (error_valid[0]),
    .error_data   (error_data[0 +: 64]),
    .error_grant  (error_grant[0]),
    .drops        (drops[0 +: 32])
  );

  frm_port_intake #(.PORT(1)) u_port1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .reset        (reset),
    .close        (close),
    .open         (open),
    .desc_valid   (desc1_valid),
    .desc_ready   (desc1_ready),
    .desc_data    (desc1_data),
    .slice_valid  (slice_desc_valid[1]),
    .slice_ready  (slice_desc_ready[1]),
    .slice_data   (slice_desc_data[1]),
    .slice_op     (slice_desc_op[1]),
    .inject_valid (inject_valid[1]),
    .inject_data  (inject_data),
    .inject_taken (inject_taken[1]),
    .config_free  (1'b1),
    .config_accept(port1_config_accept),
    .error_valid  (error_valid[1]),
    .error_data   (error_data[64 +: 64]),
    .error_grant  (error_grant[1]),
    .drops        (drops[32 +: 32])
  );

  frm_port_intake #(.PORT(2)) u_port2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .reset        (reset),
    .close        (close),
    .open         (open),
    .desc_valid   (desc2_valid),
    .desc_ready   (desc2_ready),
    .desc_data    (desc2_data),
    .slice_valid  (slice_desc_valid[2]),
    .slice_ready  (slice_desc_ready[2]),
    .slice_data   (slice_desc_data[2]),
    .slice_op     (slice_desc_op[2]),
    .inject_valid (inject_valid[2]),
    .inject_data  (inject_data),
    .inject_taken (inject_taken[2]),
    .config_free  (1'b1),
    .config_accept(port2_config_accept),
    .error_valid  (error_valid[2]),
    .error_data   (error_data[128 +: 64]),
    .error_grant  (error_grant[2]),
    .drops        (drops[64 +: 32])
  );

  frm_port_intake #(.PORT(3)) u_port3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .reset        (reset),
    .close        (close),
    .open         (open),
    .desc_valid   (desc3_valid),
    .desc_ready   (desc3_ready),
    .desc_data    (desc3_data),
    .slice_valid  (slice_desc_valid[3]),
    .slice_ready  (slice_desc_ready[3]),
    .slice_data   (slice_desc_data[3]),
    .slice_op     (slice_desc_op[3]),
    .inject_valid (inject_valid[3]),
    .inject_data  (inject_data),
    .inject_taken (inject_taken[3]),
    .config_free  (1'b1),
    .config_accept(port3_config_accept),
    .error_valid  (error_valid[3]),
    .error_data   (error_data[192 +: 64]),
    .error_grant  (error_grant[3]),
    .drops        (drops[96 +: 32])
  );

  // CONFIGURATION
  logic [PORTS-1:0] tenant_reservable;
  logic [PORTS-1:0] tenant_reserve;
  logic decoder_valid;
  logic [63:0] decoder_data;
  logic decoder_grant;
  logic [CFG_W-1:0] cfg_params;
  logic cfg_update;

  frm_config_decoder u_decoder (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .packet_accept    (config_accept),
    .packet_open      (desc0_ready),
    .packet_data      (desc0_data),
    .config_free      (config_free),
    .inject_valid     (inject_valid),
    .inject_data      (inject_data),
    .inject_taken     (inject_taken),
    .tenant_reservable(tenant_reservable),
    .tenant_reserve   (tenant_reserve),
    .drops            (drops),
    .response_valid   (decoder_valid),
    .response_data    (decoder_data),
    .response_grant   (decoder_grant),
    .cfg_params       (cfg_params),
    .cfg_update       (cfg_update)
  );

  // SLICES
  logic [PORTS-1:0] slice_rst_n;
  logic [CFG_W-1:0] slice_cfg_params [PORTS];
  logic [PORTS-1:0] slice_mbist_start;
  logic [PORTS-1:0] slice_mbist_done;
  logic [FLOW_BANKS-1:0] slice_mbist_fail [PORTS];
  logic [8*FLOW_BANKS-1:0] slice_mbist_address [PORTS];
  logic [FLOW_BANKS-1:0] link_fail [PORTS];
  logic [8*FLOW_BANKS-1:0] link_address [PORTS];
  logic [PORTS-1:0] evt_valid;
  logic [PORTS-1:0] evt_ready;
  logic [PORTS*64-1:0] evt_data;
  logic [PORTS-1:0] tnt_valid;
  logic [TNT_W-1:0] tnt_data [PORTS];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICE_CHAINS-1:0] slice_scan_out [PORTS];      // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */

  frm_slice_link u_link0 (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset              (reset),
    .cfg_update         (cfg_update),
    .cfg_params         (cfg_params),
    .mbist_start        (engine_start),
    .slice_rst_n        (slice_rst_n[0]),
    .slice_cfg_params   (slice_cfg_params[0]),
    .slice_mbist_start  (slice_mbist_start[0]),
    .slice_mbist_done   (slice_mbist_done[0]),
    .slice_mbist_fail   (slice_mbist_fail[0]),
    .slice_mbist_address(slice_mbist_address[0]),
    .mbist_done         (slice_done[0]),
    .mbist_fail         (link_fail[0]),
    .mbist_address      (link_address[0])
  );

  frm_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .desc_valid   (slice_desc_valid[0]),
    .desc_ready   (slice_desc_ready[0]),
    .desc_data    (slice_desc_data[0]),
    .desc_op      (slice_desc_op[0]),
    .cfg_params   (slice_cfg_params[0]),
    .cfg_port     (2'd0),
    .evt_valid    (evt_valid[0]),
    .evt_ready    (evt_ready[0]),
    .evt_data     (evt_data[0 +: 64]),
    .tnt_valid    (tnt_valid[0]),
    .tnt_data     (tnt_data[0]),
    .mbist_start  (slice_mbist_start[0]),
    .mbist_done   (slice_mbist_done[0]),
    .mbist_fail   (slice_mbist_fail[0]),
    .mbist_address(slice_mbist_address[0]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      ('0),
    .scan_out     (slice_scan_out[0])
  );

  frm_slice_link u_link1 (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset              (reset),
    .cfg_update         (cfg_update),
    .cfg_params         (cfg_params),
    .mbist_start        (engine_start),
    .slice_rst_n        (slice_rst_n[1]),
    .slice_cfg_params   (slice_cfg_params[1]),
    .slice_mbist_start  (slice_mbist_start[1]),
    .slice_mbist_done   (slice_mbist_done[1]),
    .slice_mbist_fail   (slice_mbist_fail[1]),
    .slice_mbist_address(slice_mbist_address[1]),
    .mbist_done         (slice_done[1]),
    .mbist_fail         (link_fail[1]),
    .mbist_address      (link_address[1])
  );

  frm_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .desc_valid   (slice_desc_valid[1]),
    .desc_ready   (slice_desc_ready[1]),
    .desc_data    (slice_desc_data[1]),
    .desc_op      (slice_desc_op[1]),
    .cfg_params   (slice_cfg_params[1]),
    .cfg_port     (2'd1),
    .evt_valid    (evt_valid[1]),
    .evt_ready    (evt_ready[1]),
    .evt_data     (evt_data[64 +: 64]),
    .tnt_valid    (tnt_valid[1]),
    .tnt_data     (tnt_data[1]),
    .mbist_start  (slice_mbist_start[1]),
    .mbist_done   (slice_mbist_done[1]),
    .mbist_fail   (slice_mbist_fail[1]),
    .mbist_address(slice_mbist_address[1]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      ('0),
    .scan_out     (slice_scan_out[1])
  );

  frm_slice_link u_link2 (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset              (reset),
    .cfg_update         (cfg_update),
    .cfg_params         (cfg_params),
    .mbist_start        (engine_start),
    .slice_rst_n        (slice_rst_n[2]),
    .slice_cfg_params   (slice_cfg_params[2]),
    .slice_mbist_start  (slice_mbist_start[2]),
    .slice_mbist_done   (slice_mbist_done[2]),
    .slice_mbist_fail   (slice_mbist_fail[2]),
    .slice_mbist_address(slice_mbist_address[2]),
    .mbist_done         (slice_done[2]),
    .mbist_fail         (link_fail[2]),
    .mbist_address      (link_address[2])
  );

  frm_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .desc_valid   (slice_desc_valid[2]),
    .desc_ready   (slice_desc_ready[2]),
    .desc_data    (slice_desc_data[2]),
    .desc_op      (slice_desc_op[2]),
    .cfg_params   (slice_cfg_params[2]),
    .cfg_port     (2'd2),
    .evt_valid    (evt_valid[2]),
    .evt_ready    (evt_ready[2]),
    .evt_data     (evt_data[128 +: 64]),
    .tnt_valid    (tnt_valid[2]),
    .tnt_data     (tnt_data[2]),
    .mbist_start  (slice_mbist_start[2]),
    .mbist_done   (slice_mbist_done[2]),
    .mbist_fail   (slice_mbist_fail[2]),
    .mbist_address(slice_mbist_address[2]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      ('0),
    .scan_out     (slice_scan_out[2])
  );

  frm_slice_link u_link3 (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset              (reset),
    .cfg_update         (cfg_update),
    .cfg_params         (cfg_params),
    .mbist_start        (engine_start),
    .slice_rst_n        (slice_rst_n[3]),
    .slice_cfg_params   (slice_cfg_params[3]),
    .slice_mbist_start  (slice_mbist_start[3]),
    .slice_mbist_done   (slice_mbist_done[3]),
    .slice_mbist_fail   (slice_mbist_fail[3]),
    .slice_mbist_address(slice_mbist_address[3]),
    .mbist_done         (slice_done[3]),
    .mbist_fail         (link_fail[3]),
    .mbist_address      (link_address[3])
  );

  frm_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .desc_valid   (slice_desc_valid[3]),
    .desc_ready   (slice_desc_ready[3]),
    .desc_data    (slice_desc_data[3]),
    .desc_op      (slice_desc_op[3]),
    .cfg_params   (slice_cfg_params[3]),
    .cfg_port     (2'd3),
    .evt_valid    (evt_valid[3]),
    .evt_ready    (evt_ready[3]),
    .evt_data     (evt_data[192 +: 64]),
    .tnt_valid    (tnt_valid[3]),
    .tnt_data     (tnt_data[3]),
    .mbist_start  (slice_mbist_start[3]),
    .mbist_done   (slice_mbist_done[3]),
    .mbist_fail   (slice_mbist_fail[3]),
    .mbist_address(slice_mbist_address[3]),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      ('0),
    .scan_out     (slice_scan_out[3])
  );

  assign scan_out = '0;

  // TENANT TOTALS
  logic [PORTS-1:0] tenant_valid;
  logic [PORTS*64-1:0] tenant_data;
  logic [PORTS-1:0] tenant_grant;
  logic [PORTS-1:0] tenant_ram_enable;
  logic [PORTS-1:0] tenant_ram_write;
  logic [7:0] tenant_ram_address [PORTS];
  logic [63:0] tenant_ram_write_data [PORTS];
  logic [PORTS*64-1:0] tenant_ram_read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic tenant_march_active;                          // the mux follows the MBIST control instead
  /* verilator lint_on UNUSEDSIGNAL */
  logic tenant_march_enable;
  logic tenant_march_write;
  logic [7:0] tenant_march_address;
  logic [63:0] tenant_march_data;
  logic [PORTS-1:0] tenant_fail;
  logic [8*PORTS-1:0] tenant_fail_address;

  frm_tenant_total #(.PORT(0)) u_tenant0 (
    .clk            (clk),
    .reset          (reset),
    .tnt_valid      (tnt_valid[0]),
    .tnt_data       (tnt_data[0]),
    .reserve        (tenant_reserve[0]),
    .reservable     (tenant_reservable[0]),
    .response_valid (tenant_valid[0]),
    .response_data  (tenant_data[0 +: 64]),
    .response_grant (tenant_grant[0]),
    .sweeping       (tenant_sweeping[0]),
    .bist_active    (bist_active),
    .bist_enable    (tenant_march_enable),
    .bist_write     (tenant_march_write),
    .bist_address   (tenant_march_address),
    .bist_write_data(tenant_march_data),
    .ram_enable     (tenant_ram_enable[0]),
    .ram_write      (tenant_ram_write[0]),
    .ram_address    (tenant_ram_address[0]),
    .ram_write_data (tenant_ram_write_data[0]),
    .ram_read_data  (tenant_ram_read_data[0 +: 64])
  );

  frm_ram_256x64 u_tenant_ram0 (
    .clk       (clk),
    .enable    (tenant_ram_enable[0]),
    .write     (tenant_ram_write[0]),
    .address   (tenant_ram_address[0]),
    .write_data(tenant_ram_write_data[0]),
    .read_data (tenant_ram_read_data[0 +: 64])
  );

  frm_tenant_total #(.PORT(1)) u_tenant1 (
    .clk            (clk),
    .reset          (reset),
    .tnt_valid      (tnt_valid[1]),
    .tnt_data       (tnt_data[1]),
    .reserve        (tenant_reserve[1]),
    .reservable     (tenant_reservable[1]),
    .response_valid (tenant_valid[1]),
    .response_data  (tenant_data[64 +: 64]),
    .response_grant (tenant_grant[1]),
    .sweeping       (tenant_sweeping[1]),
    .bist_active    (bist_active),
    .bist_enable    (tenant_march_enable),
    .bist_write     (tenant_march_write),
    .bist_address   (tenant_march_address),
    .bist_write_data(tenant_march_data),
    .ram_enable     (tenant_ram_enable[1]),
    .ram_write      (tenant_ram_write[1]),
    .ram_address    (tenant_ram_address[1]),
    .ram_write_data (tenant_ram_write_data[1]),
    .ram_read_data  (tenant_ram_read_data[64 +: 64])
  );

  frm_ram_256x64 u_tenant_ram1 (
    .clk       (clk),
    .enable    (tenant_ram_enable[1]),
    .write     (tenant_ram_write[1]),
    .address   (tenant_ram_address[1]),
    .write_data(tenant_ram_write_data[1]),
    .read_data (tenant_ram_read_data[64 +: 64])
  );

  frm_tenant_total #(.PORT(2)) u_tenant2 (
    .clk            (clk),
    .reset          (reset),
    .tnt_valid      (tnt_valid[2]),
    .tnt_data       (tnt_data[2]),
    .reserve        (tenant_reserve[2]),
    .reservable     (tenant_reservable[2]),
    .response_valid (tenant_valid[2]),
    .response_data  (tenant_data[128 +: 64]),
    .response_grant (tenant_grant[2]),
    .sweeping       (tenant_sweeping[2]),
    .bist_active    (bist_active),
    .bist_enable    (tenant_march_enable),
    .bist_write     (tenant_march_write),
    .bist_address   (tenant_march_address),
    .bist_write_data(tenant_march_data),
    .ram_enable     (tenant_ram_enable[2]),
    .ram_write      (tenant_ram_write[2]),
    .ram_address    (tenant_ram_address[2]),
    .ram_write_data (tenant_ram_write_data[2]),
    .ram_read_data  (tenant_ram_read_data[128 +: 64])
  );

  frm_ram_256x64 u_tenant_ram2 (
    .clk       (clk),
    .enable    (tenant_ram_enable[2]),
    .write     (tenant_ram_write[2]),
    .address   (tenant_ram_address[2]),
    .write_data(tenant_ram_write_data[2]),
    .read_data (tenant_ram_read_data[128 +: 64])
  );

  frm_tenant_total #(.PORT(3)) u_tenant3 (
    .clk            (clk),
    .reset          (reset),
    .tnt_valid      (tnt_valid[3]),
    .tnt_data       (tnt_data[3]),
    .reserve        (tenant_reserve[3]),
    .reservable     (tenant_reservable[3]),
    .response_valid (tenant_valid[3]),
    .response_data  (tenant_data[192 +: 64]),
    .response_grant (tenant_grant[3]),
    .sweeping       (tenant_sweeping[3]),
    .bist_active    (bist_active),
    .bist_enable    (tenant_march_enable),
    .bist_write     (tenant_march_write),
    .bist_address   (tenant_march_address),
    .bist_write_data(tenant_march_data),
    .ram_enable     (tenant_ram_enable[3]),
    .ram_write      (tenant_ram_write[3]),
    .ram_address    (tenant_ram_address[3]),
    .ram_write_data (tenant_ram_write_data[3]),
    .ram_read_data  (tenant_ram_read_data[192 +: 64])
  );

  frm_ram_256x64 u_tenant_ram3 (
    .clk       (clk),
    .enable    (tenant_ram_enable[3]),
    .write     (tenant_ram_write[3]),
    .address   (tenant_ram_address[3]),
    .write_data(tenant_ram_write_data[3]),
    .read_data (tenant_ram_read_data[192 +: 64])
  );

  frm_march_engine #(
    .DATA_W(64),
    .ADDR_W(8),
    .RAMS  (PORTS)
  ) u_tenant_march (
    .clk           (clk),
    .start         (engine_start),
    .active        (tenant_march_active),
    .ram_enable    (tenant_march_enable),
    .ram_write     (tenant_march_write),
    .ram_address   (tenant_march_address),
    .ram_write_data(tenant_march_data),
    .ram_read_data (tenant_ram_read_data),
    .done          (tenant_done),
    .fail          (tenant_fail),
    .fail_address  (tenant_fail_address)
  );

  // EVENT MERGE AND QUEUE
  logic space_one;
  logic space_two;
  logic first_valid;
  logic [63:0] first_data;
  logic second_valid;
  logic [63:0] second_data;
  logic credit_one;
  logic credit_two;
  logic [1:0] reserve;
  logic push_valid;
  logic [63:0] push_data;
  logic push_second_valid;
  logic [63:0] push_second_data;

  frm_event_merge u_merge (
    .clk          (clk),
    .reset        (reset),
    .evt_valid    (evt_valid),
    .evt_data     (evt_data),
    .evt_ready    (evt_ready),
    .error_valid  (error_valid),
    .error_data   (error_data),
    .error_grant  (error_grant),
    .tenant_valid (tenant_valid),
    .tenant_data  (tenant_data),
    .tenant_grant (tenant_grant),
    .decoder_valid(decoder_valid),
    .decoder_data (decoder_data),
    .decoder_grant(decoder_grant),
    .space_one    (space_one),
    .space_two    (space_two),
    .first_valid  (first_valid),
    .first_data   (first_data),
    .second_valid (second_valid),
    .second_data  (second_data)
  );

  logic even_write;
  logic [6:0] even_write_address;
  logic [63:0] even_write_data;
  logic even_read;
  logic [6:0] even_read_address;
  logic [63:0] even_read_data;
  logic odd_write;
  logic [6:0] odd_write_address;
  logic [63:0] odd_write_data;
  logic odd_read;
  logic [6:0] odd_read_address;
  logic [63:0] odd_read_data;
  logic event_march_write;
  logic [6:0] event_march_write_address;
  logic [63:0] event_march_write_data;
  logic event_march_read;
  logic [6:0] event_march_read_address;
  logic [1:0] event_fail;
  logic [15:0] event_fail_address;

  frm_event_queue u_queue (
    .clk               (clk),
    .reset             (reset),
    .first_valid       (first_valid),
    .first_data        (first_data),
    .second_valid      (second_valid),
    .second_data       (second_data),
    .space_one         (space_one),
    .space_two         (space_two),
    .credit_one        (credit_one),
    .credit_two        (credit_two),
    .reserve           (reserve),
    .push_valid        (push_valid),
    .push_data         (push_data),
    .push_second_valid (push_second_valid),
    .push_second_data  (push_second_data),
    .bist_active       (bist_active),
    .bist_write        (event_march_write),
    .bist_write_address(event_march_write_address),
    .bist_write_data   (event_march_write_data),
    .bist_read         (event_march_read),
    .bist_read_address (event_march_read_address),
    .even_write        (even_write),
    .even_write_address(even_write_address),
    .even_write_data   (even_write_data),
    .even_read         (even_read),
    .even_read_address (even_read_address),
    .even_read_data    (even_read_data),
    .odd_write         (odd_write),
    .odd_write_address (odd_write_address),
    .odd_write_data    (odd_write_data),
    .odd_read          (odd_read),
    .odd_read_address  (odd_read_address),
    .odd_read_data     (odd_read_data)
  );

  frm_rf_128x64 u_event_ram0 (
    .clk          (clk),
    .write        (even_write),
    .write_address(even_write_address),
    .write_data   (even_write_data),
    .read         (even_read),
    .read_address (even_read_address),
    .read_data    (even_read_data)
  );

  frm_rf_128x64 u_event_ram1 (
    .clk          (clk),
    .write        (odd_write),
    .write_address(odd_write_address),
    .write_data   (odd_write_data),
    .read         (odd_read),
    .read_address (odd_read_address),
    .read_data    (odd_read_data)
  );

  frm_event_march #(
    .DATA_W   (64),
    .ADDRESS_W(7),
    .RAMS     (2)
  ) u_event_march (
    .clk              (clk),
    .start            (engine_start),
    .done             (event_done),
    .fail             (event_fail),
    .fail_address     (event_fail_address),
    .ram_write        (event_march_write),
    .ram_write_address(event_march_write_address),
    .ram_write_data   (event_march_write_data),
    .ram_read         (event_march_read),
    .ram_read_address (event_march_read_address),
    .ram_read_data    ({odd_read_data, even_read_data})
  );

  // RECORD OUTPUT
  frm_record_output u_output (
    .clk              (clk),
    .reset            (reset),
    .reserve          (reserve),
    .credit_one       (credit_one),
    .credit_two       (credit_two),
    .push_valid       (push_valid),
    .push_data        (push_data),
    .push_second_valid(push_second_valid),
    .push_second_data (push_second_data),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_data         (rec_data)
  );

  // MBIST RESULTS
  // Macro numbering: slice s bank b is s * FLOW_BANKS + b, then the tenant and event memories.
  assign macro_fail = {event_fail, tenant_fail, link_fail[3], link_fail[2], link_fail[1], link_fail[0]};
  assign macro_address = {event_fail_address, tenant_fail_address, link_address[3], link_address[2], link_address[1], link_address[0]};

endmodule
