// APB slave and register map of the pclk domain. Read data and the error
// flag are registered from the setup phase and writes land at the end of the
// access phase, so there are no wait states. Every transfer while the pclk
// domain is in reset completes with an error. The configuration set, memory
// reads and counter copies reach the engine through mi_cdc.

module mi_apb_regs (
  input  logic         pclk,
  input  logic         rst,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  // Write data bits 31 to 20 belong to no field.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // mi_cdc, pclk side
  input  logic         compute_in_reset,
  output logic         cfg_write,
  output logic [90:0]  cfg_set,
  input  logic         cfg_pending,
  output logic         mem_start,
  output logic [9:0]   mem_select,
  input  logic         mem_pending,
  input  logic [63:0]  mem_data,
  input  logic [415:0] counter_copies,
  input  logic [3:0]   counter_events
);

  localparam logic [31:0] IdValue = 32'h4D49_4345;
  localparam logic [8:0] MaxWidth = 9'd273;

  // Register addresses
  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrCtrl = 12'h004;
  localparam logic [11:0] AddrWeights = 12'h008;
  localparam logic [11:0] AddrCarrier0 = 12'h010;
  localparam logic [11:0] AddrCarrier1 = 12'h014;
  localparam logic [11:0] AddrCarrier2 = 12'h018;
  localparam logic [11:0] AddrCarrier3 = 12'h01C;
  localparam logic [11:0] AddrStatus = 12'h020;
  localparam logic [11:0] AddrIrqStatus = 12'h024;
  localparam logic [11:0] AddrIrqEnable = 12'h028;
  localparam logic [11:0] AddrCounters = 12'h040;
  localparam logic [11:0] AddrCountersEnd = 12'h070;
  localparam logic [11:0] AddrMemAddr = 12'h080;
  localparam logic [11:0] AddrMemStatus = 12'h084;
  localparam logic [11:0] AddrMemDataLow = 12'h088;
  localparam logic [11:0] AddrMemDataHigh = 12'h08C;

  // Registers
  logic [3:0]  arm;
  logic [2:0]  average_shift;
  logic [7:0]  shrink_rho;
  logic [3:0]  output_gain;
  logic [8:0]  carrier_width [4];
  logic [3:0]  carrier_pattern;
  logic [3:0]  carrier_symbol [4];
  logic [3:0]  carrier_offset [4];
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [9:0]  mem_address;

  // Phases
  logic setup;
  logic write;

  assign setup = apb_psel & ~apb_penable;
  assign write = apb_psel & apb_penable & apb_pwrite & ~apb_pslverr;

  // Read mux and address map
  logic [31:0] read_value;
  logic        mapped;
  logic [3:0]  counter_index;

  assign counter_index = apb_paddr[5:2];

  always_comb begin
    read_value = '0;
    mapped = 1'b1;
    case (apb_paddr)
      AddrId:
        read_value = IdValue;
      AddrCtrl:
        read_value[3:0] = arm;
      AddrWeights: begin
        read_value[2:0] = average_shift;
        read_value[15:8] = shrink_rho;
        read_value[19:16] = output_gain;
      end
      AddrCarrier0, AddrCarrier1, AddrCarrier2, AddrCarrier3: begin
        read_value[8:0] = carrier_width[apb_paddr[3:2]];
        read_value[9] = carrier_pattern[apb_paddr[3:2]];
        read_value[13:10] = carrier_symbol[apb_paddr[3:2]];
        read_value[19:16] = carrier_offset[apb_paddr[3:2]];
      end
      AddrStatus:
        read_value[2:0] = {mem_pending, compute_in_reset, cfg_pending};
      AddrIrqStatus:
        read_value[3:0] = irq_status;
      AddrIrqEnable:
        read_value[3:0] = irq_enable;
      AddrMemAddr:
        read_value[9:0] = mem_address;
      AddrMemStatus:
        read_value[0] = mem_pending;
      AddrMemDataLow:
        read_value = mem_data[31:0];
      AddrMemDataHigh:
        read_value = mem_data[63:32];
      default: begin
        mapped = apb_paddr >= AddrCounters && apb_paddr <= AddrCountersEnd && apb_paddr[1:0] == 2'b00;
        if (mapped && !compute_in_reset)
          read_value = counter_copies[32 * counter_index +: 32];
      end
    endcase
  end

  // Read data and error from the setup phase. A transfer whose access phase
  // falls in the APB reset, or a MEM_ADDR write whose access phase sees the
  // compute domain in reset (STATUS bit 1), completes with an error and
  // changes nothing. These terms are judged in the access phase from
  // registers, so the error has no path from the APB inputs in the same
  // cycle. Read data is captured in every setup phase, reset or not.
  logic access;
  logic mem_addr_write;
  logic refused;

  always_ff @(posedge pclk) begin
    if (setup & ~apb_pwrite)
      apb_prdata <= read_value;
    else if (rst)
      apb_prdata <= '0;
  end

  // These follow the setup phase in every cycle, so they need no reset.
  always_ff @(posedge pclk) begin
    access <= setup;
    mem_addr_write <= setup & apb_pwrite & (apb_paddr == AddrMemAddr);
    refused <= setup & (~mapped | (apb_pwrite & (apb_paddr == AddrMemAddr) & mem_pending));
  end

  assign apb_pslverr = refused | (access & rst) | (mem_addr_write & compute_in_reset);

  assign apb_pready = 1'b1;

  // Writes
  always_ff @(posedge pclk) begin
    if (rst) begin
      arm <= '0;
      average_shift <= '0;
      shrink_rho <= '0;
      output_gain <= '0;
      carrier_pattern <= '0;
      irq_enable <= '0;
      mem_address <= '0;
      for (int c = 0; c < 4; c++) begin
        carrier_width[c] <= '0;
        carrier_symbol[c] <= '0;
        carrier_offset[c] <= '0;
      end
    end else if (write) begin
      case (apb_paddr)
        AddrCtrl:
          arm <= apb_pwdata[3:0];
        AddrWeights: begin
          average_shift <= apb_pwdata[2:0];
          shrink_rho <= apb_pwdata[15:8];
          output_gain <= apb_pwdata[19:16];
        end
        AddrCarrier0, AddrCarrier1, AddrCarrier2, AddrCarrier3: begin
          carrier_width[apb_paddr[3:2]] <= apb_pwdata[8:0];
          carrier_pattern[apb_paddr[3:2]] <= apb_pwdata[9];
          carrier_symbol[apb_paddr[3:2]] <= apb_pwdata[13:10];
          carrier_offset[apb_paddr[3:2]] <= apb_pwdata[19:16];
        end
        AddrIrqEnable:
          irq_enable <= apb_pwdata[3:0];
        AddrMemAddr:
          mem_address <= apb_pwdata[9:0];
        default: ;
      endcase
    end
  end

  // Interrupt. A new event wins over a clear in the same cycle.
  logic [3:0] irq_clear;

  assign irq_clear = (write && apb_paddr == AddrIrqStatus) ? apb_pwdata[3:0] : 4'b0000;

  always_ff @(posedge pclk) begin
    if (rst) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | counter_events;
      irq <= |(irq_status & irq_enable);
    end
  end

  // Configuration set for the engine
  logic [35:0] width_limited;

  for (genvar c = 0; c < 4; c++) begin : g_width
    assign width_limited[9 * c +: 9] = (carrier_width[c] > MaxWidth) ? MaxWidth : carrier_width[c];
  end

  assign cfg_write = write & (apb_paddr == AddrCtrl || apb_paddr == AddrWeights || apb_paddr[11:4] == AddrCarrier0[11:4]);

  assign cfg_set = {
    output_gain,
    shrink_rho,
    average_shift,
    carrier_offset[3], carrier_offset[2], carrier_offset[1], carrier_offset[0],
    carrier_symbol[3], carrier_symbol[2], carrier_symbol[1], carrier_symbol[0],
    carrier_pattern,
    width_limited,
    arm
  };

  // Memory read request
  assign mem_start = write & (apb_paddr == AddrMemAddr);
  assign mem_select = apb_pwdata[9:0];

endmodule
