// PLL divider settings: 137.5 MHz from the 25 MHz reference.
`ifndef RHC_PLL_FB_DIV
`define RHC_PLL_FB_DIV 11
`endif

`ifndef RHC_PLL_OUT_DIV
`define RHC_PLL_OUT_DIV 2
`endif
