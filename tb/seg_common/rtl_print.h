// ---------------------------------------------------------------------------
// rtl_print.h   routes RTL $display text through the testbench
// ---------------------------------------------------------------------------
// Force-included into every Verilated object, so that an ERROR line printed
// by an RTL check is counted as a failure and not only shown.
#ifndef SEG_RTL_PRINT_H
#define SEG_RTL_PRINT_H

int seg_rtl_print(const char *format, ...);

#define VL_PRINTF seg_rtl_print

#endif
