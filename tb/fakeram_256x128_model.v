// Simulation model of fakeram_256x128

// Only the 32-lane bench reads this file. The kit's model ORs each write
// into the old word, so a window written over an earlier one would read wrong.
module fakeram_256x128 (
   output reg [127:0] rd_out,
   input [7:0] addr_in,
   input we_in,
   input [127:0] wd_in,
   input clk,
   input ce_in
);

   reg [127:0] mem [0:255];
   integer word;

   always @(posedge clk) begin
      if (ce_in) begin
         // Lose the whole array on an unknown write enable or address, as the kit's model does
         if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
            for (word = 0; word < 256; word = word + 1)
               mem[word] <= {128{1'bx}};
         end
         else if (we_in) begin
            mem[addr_in] <= wd_in;
         end

         // Read the old word, also on a write
         rd_out <= mem[addr_in];
      end
      else begin
         rd_out <= {128{1'bx}};
      end
   end

endmodule
