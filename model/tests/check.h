/* ---------------------------------------------------------------------------
 * check.h   unit-test cases and synthetic frames
 * ------------------------------------------------------------------------- */
#ifndef CHECK_H
#define CHECK_H

#include <stdint.h>

#include "mtd_model.h"

typedef struct {
    const char *name;
    int       (*run)(void);        /* 0 when the case passes */
} check_case;

#define CHECK_COUNT(cases) ((int)(sizeof cases / sizeof cases[0]))

int check_main(const check_case *cases, int count);
/* prints one indented detail line and returns 1 */
int check_fail(const char *format, ...);

/* ----------------------------------------------------------------------------
 * Synthetic frames
 * ------------------------------------------------------------------------- */
mtd_frame check_frame_alloc(int width, int height);
void      check_frame_free(mtd_frame *frame);

/* independent 8-bit noise at each integer point of the plane */
int       check_noise(uint32_t seed, int x, int y);
/* value noise on a lattice of spacing 4, bilinear between lattice points */
double    check_smooth(uint32_t seed, double x, double y);

/* frame(x, y) = texture(x - shift_x, y - shift_y) */
void      check_fill_noise(mtd_frame *frame, uint32_t seed, int shift_x, int shift_y);
void      check_fill_smooth(mtd_frame *frame, uint32_t seed, double shift_x, double shift_y);

#endif
