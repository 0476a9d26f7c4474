// PLL divider settings of the speed grade that is built.
`ifndef RHC_PLL_FB_DIV
`define RHC_PLL_FB_DIV 13
`endif

`ifndef RHC_PLL_OUT_DIV
`define RHC_PLL_OUT_DIV 2
`endif
