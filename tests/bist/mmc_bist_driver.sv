// ============================================================================
// mmc_bist_driver.sv : March C- on a partition's BIST bus
// ============================================================================

`timescale 1ns/1ps

module mmc_bist_driver #(
  parameter real DRIVE_NS     = 0.05,
  parameter int  DRAIN_CYCLES = 12
) (
  input  logic       clk,
  input  logic       mode,
  output logic       done,
  output int         cycles,
  output logic       bist_run,
  output logic       bist_clear,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic [1:0] bist_pattern
);

  // The bus changes DRIVE_NS after each edge, as the top's bus registers do,
  // and carries the same sequence as the top's controller: one clear cycle,
  // March C- on a solid and then a checkerboard background, and the drain.
  task automatic next_edge();
    @(posedge clk);
    cycles++;
    #(DRIVE_NS);
  endtask

  task automatic operation(input bit write, input int address, input bit background, input bit value);
    bist_ce   = 1'b1;
    bist_we   = write;
    bist_addr = address[7:0];
    if (background) begin
      bist_pattern = {~(address[0] ^ value), address[0] ^ value};
    end else begin
      bist_pattern = {value, value};
    end
    next_edge();
  endtask

  initial begin
    int address;

    done         = 1'b0;
    cycles       = 0;
    bist_run     = 1'b0;
    bist_clear   = 1'b0;
    bist_ce      = 1'b0;
    bist_we      = 1'b0;
    bist_addr    = 8'h00;
    bist_pattern = 2'b00;

    // one pass from the clear
    wait (mode);
    @(posedge clk);
    #(DRIVE_NS);
    bist_run   = 1'b1;
    bist_clear = 1'b1;
    next_edge();
    bist_clear = 1'b0;

    // elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
    for (int background = 0; background < 2; background++) begin
      for (int element = 0; element < 6; element++) begin
        for (int index = 0; index < 256; index++) begin
          address = (element == 3 || element == 4) ? 255 - index : index;
          if (element == 0) begin
            operation(1'b1, address, background, 1'b0);
          end else if (element == 5) begin
            operation(1'b0, address, background, 1'b0);
          end else begin
            operation(1'b0, address, background, element == 2 || element == 4);
            operation(1'b1, address, background, element == 1 || element == 3);
          end
        end
      end
    end

    bist_ce = 1'b0;
    bist_we = 1'b0;
    repeat (DRAIN_CYCLES) next_edge();
    done = 1'b1;

    // flags cleared once the bench has read them
    wait (!mode);
    @(posedge clk);
    #(DRIVE_NS);
    bist_clear = 1'b1;
    @(posedge clk);
    #(DRIVE_NS);
    bist_clear = 1'b0;
    bist_run   = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge clk);
    done = 1'b0;
  end

endmodule
