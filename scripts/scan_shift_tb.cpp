// Shift-mode harness for scripts/scan_shift.py: one scan_in word a cycle in, scan_out before each rising edge out
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <vector>

#include "Vlevel.h"
#include "verilated.h"

int main(int argc, char** argv) {
  VerilatedContext context;
  context.commandArgs(argc, argv);

  std::vector<const char*> paths;
  for (int index = 1; index < argc; index++) {
    if (argv[index][0] != '+') paths.push_back(argv[index]);
  }
  if (paths.size() != 2) {
    std::fprintf(stderr, "usage: %s STIMULUS RESPONSE [+verilator+...]\n", argv[0]);
    return 2;
  }
  FILE* stimulus = std::fopen(paths[0], "r");
  FILE* response = std::fopen(paths[1], "w");
  if (!stimulus || !response) {
    std::perror("scan_shift_tb");
    return 2;
  }

  Vlevel top(&context);
  top.clk = 0;
  top.rst_n = 1;
  top.scan_en = 1;
  top.test_mode = 1;
  top.eval();

  // Strobe before the edge, so a chain of N flops returns its input N cycles later
  unsigned long long word;
  while (std::fscanf(stimulus, "%llx", &word) == 1) {
    top.scan_in = word;
    top.clk = 0;
    top.eval();
    std::fprintf(response, "%llx\n", static_cast<unsigned long long>(top.scan_out));
    top.clk = 1;
    top.eval();
  }

  top.final();
  std::fclose(stimulus);
  std::fclose(response);
  return 0;
}
