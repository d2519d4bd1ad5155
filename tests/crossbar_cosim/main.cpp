// Clock for the crossbar comparison

#include "Vcosim.h"
#include "verilated.h"

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  Vcosim top;
  while (!Verilated::gotFinish()) {
    top.clk = 0;
    top.eval();
    top.clk = 1;
    top.eval();
  }
  return 0;
}
