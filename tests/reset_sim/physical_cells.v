// Physical-only kit cells, which have no signal pins and no Liberty function.

module TAPCELL_ASAP7_75t_L;
endmodule

module TAPCELL_WITH_FILLER_ASAP7_75t_L;
endmodule

module FILLER_ASAP7_75t_L;
endmodule

module FILLERxp5_ASAP7_75t_L;
endmodule

module DECAPx1_ASAP7_75t_L;
endmodule

module DECAPx2_ASAP7_75t_L;
endmodule

module DECAPx2b_ASAP7_75t_L;
endmodule

module DECAPx4_ASAP7_75t_L;
endmodule

module DECAPx6_ASAP7_75t_L;
endmodule

module DECAPx10_ASAP7_75t_L;
endmodule

module TAPCELL_ASAP7_75t_SL;
endmodule

module TAPCELL_WITH_FILLER_ASAP7_75t_SL;
endmodule

module FILLER_ASAP7_75t_SL;
endmodule

module FILLERxp5_ASAP7_75t_SL;
endmodule

module DECAPx1_ASAP7_75t_SL;
endmodule

module DECAPx2_ASAP7_75t_SL;
endmodule

module DECAPx2b_ASAP7_75t_SL;
endmodule

module DECAPx4_ASAP7_75t_SL;
endmodule

module DECAPx6_ASAP7_75t_SL;
endmodule

module DECAPx10_ASAP7_75t_SL;
endmodule
