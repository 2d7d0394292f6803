// count-min rows of the slice
// The RTL default, both testbenches and the reference model read this one value.
`define HFC_CM_ROWS 3
