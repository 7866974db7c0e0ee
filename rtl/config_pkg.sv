// Register map and configuration crossing word shared by config_regs and config_shadow
package config_pkg;

  // register addresses
  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_STATUS     = 8'h01;
  localparam logic [7:0] ADDR_COMMAND    = 8'h02;
  localparam logic [7:0] ADDR_WINDOW     = 8'h03;
  localparam logic [7:0] ADDR_FRAMES     = 8'h04;
  localparam logic [7:0] ADDR_STEP_FAST  = 8'h05;
  localparam logic [7:0] ADDR_STEP_SLOW  = 8'h06;
  localparam logic [7:0] ADDR_WEIGHT_TGT = 8'h07;
  localparam logic [7:0] ADDR_WEIGHT_REF = 8'h08;
  localparam logic [7:0] ADDR_SHIFT      = 8'h09;
  localparam logic [7:0] ADDR_LOOP       = 8'h0A;
  localparam logic [7:0] ADDR_SETPOINT   = 8'h0B;

  // reset values
  localparam logic [31:0] ID_VALUE         = 32'h4C4F_5302;
  localparam logic [3:0]  WINDOW_RESET     = 4'd11;
  localparam logic [7:0]  FRAMES_RESET     = 8'd15;
  localparam logic [23:0] STEP_RESET       = 24'h40_0000;
  localparam logic [23:0] WEIGHT_RESET     = {12'h100, 12'h100};
  localparam logic [3:0]  SHIFT_RESET      = 4'd8;
  localparam logic [3:0]  KP_RESET         = 4'd11;
  localparam logic [3:0]  KI_RESET         = 4'd15;

  // accepted ranges
  localparam logic [3:0]  WINDOW_MIN       = 4'd6;
  localparam logic [3:0]  WINDOW_MAX       = 4'd11;
  localparam logic [23:0] STEP_MIN         = 24'h30_0000;
  localparam logic [23:0] STEP_MAX         = 24'h50_0000;

  // command codes
  localparam logic [31:0] CMD_START        = 32'd1;
  localparam logic [31:0] CMD_STOP         = 32'd2;
  localparam logic [31:0] CMD_DUMP_TGT     = 32'd3;
  localparam logic [31:0] CMD_DUMP_REF     = 32'd4;
  localparam logic [31:0] CMD_SELECT_FAST  = 32'd5;
  localparam logic [31:0] CMD_SELECT_SLOW  = 32'd6;

  // crossing word {kind, address, data}
  localparam int WORD_WIDTH = 40;

  localparam logic [3:0] KIND_WRITE = 4'd1;
  localparam logic [3:0] KIND_START = 4'd2;
  localparam logic [3:0] KIND_STOP  = 4'd3;
  localparam logic [3:0] KIND_DUMP  = 4'd4;
  localparam logic [3:0] KIND_DRAIN = 4'd5;
  localparam logic [3:0] KIND_MODE  = 4'd6;

endpackage
