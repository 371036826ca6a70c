// SRAM access counter for the hand-off power figure (scripts/handoff_power.py).
// Bound into the SRAM wrappers, it counts, at each rising clock edge inside
// the window (from_ns, to_ns], the accesses that the macro takes by the
// classes of its Liberty's clock-pin power: reads (A_MEN & !A_WEN & A_REN),
// writes (A_MEN & A_WEN & !A_REN) and writes with the read enable also set
// (A_MEN & A_WEN & A_REN), and prints them with the instance's path when
// the run ends. A pin that is not 0 or 1 at a counted edge is an error. The window comes
// from the plusargs +count_from_ns= and +count_to_ns=; a run without both
// stops with an error. Not part of the bench that sign-off runs. The base
// has the 512x64 and 256x32 wrappers, the four-bank derivative the 1024x64
// and 256x32 ones; a bind into a wrapper that the build lacks adds nothing,
// and scripts/handoff_power.py stops when the counted SRAMs differ from the
// layout's.

module sram_access_count (
    input logic clk,
    input logic enable,
    input logic write_enable,
    input logic read_enable
);

    timeunit 1ns;
    timeprecision 1ps;

    real         from_ns;
    real         to_ns;
    longint      reads;
    longint      writes;
    longint      read_writes;
    longint      edges;

    initial begin
        reads = 0;
        writes = 0;
        read_writes = 0;
        edges = 0;
        if (!$value$plusargs("count_from_ns=%f", from_ns) || !$value$plusargs("count_to_ns=%f", to_ns)) begin
            $error("sram_access_count: +count_from_ns and +count_to_ns are both needed");
            $finish;
        end
    end

    always @(posedge clk) begin
        if ($realtime > from_ns && $realtime <= to_ns) begin
            edges <= edges + 1;
            if ($isunknown({enable, write_enable, read_enable})) begin
                $error("sram_access_count: %m has an unknown enable at %0.1f ns", $realtime);
            end
            if (enable && !write_enable && read_enable) begin
                reads <= reads + 1;
            end
            if (enable && write_enable && !read_enable) begin
                writes <= writes + 1;
            end
            if (enable && write_enable && read_enable) begin
                read_writes <= read_writes + 1;
            end
        end
    end

    final begin
        $display("SRAM_ACCESS %m edges %0d reads %0d writes %0d read_writes %0d window %0.1f %0.1f",
                 edges, reads, writes, read_writes, from_ns, to_ns);
    end

endmodule

bind sdu_sram_512x64 sram_access_count u_access_count (
    .clk          (clk),
    .enable       (enable),
    .write_enable (write_enable),
    .read_enable  (read_enable)
);

bind sdu_sram_1024x64 sram_access_count u_access_count (
    .clk          (clk),
    .enable       (enable),
    .write_enable (write_enable),
    .read_enable  (read_enable)
);

bind sdu_sram_256x32 sram_access_count u_access_count (
    .clk          (clk),
    .enable       (enable),
    .write_enable (write_enable),
    .read_enable  (read_enable)
);
