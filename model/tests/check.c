/* ---------------------------------------------------------------------------
 * check.c   unit-test cases and synthetic frames
 * ------------------------------------------------------------------------- */
#include <math.h>
#include <stdarg.h>
#include <stdio.h>
#include <stdlib.h>

#include "check.h"

/* ----------------------------------------------------------------------------
 * Case runner
 * ------------------------------------------------------------------------- */
int check_main(const check_case *cases, int count)
{
    int failed = 0;

    for (int i = 0; i < count; i++) {
        int result = cases[i].run();

        printf("%s %s\n", result == 0 ? "ok" : "FAIL", cases[i].name);
        fflush(stdout);
        failed += result != 0;
    }

    /* The runner treats a program without this line as crashed. */
    printf("end %d\n", count);
    return failed ? 1 : 0;
}

int check_fail(const char *format, ...)
{
    va_list arguments;

    printf("    ");
    va_start(arguments, format);
    vprintf(format, arguments);
    va_end(arguments);
    printf("\n");
    return 1;
}

/* ----------------------------------------------------------------------------
 * Frames
 * ------------------------------------------------------------------------- */
mtd_frame check_frame_alloc(int width, int height)
{
    mtd_frame frame = { width, height, calloc((size_t)width * (size_t)height, 1) };

    if (!frame.pixels)
        abort();
    return frame;
}

void check_frame_free(mtd_frame *frame)
{
    free(frame->pixels);
    frame->pixels = NULL;
}

/* ----------------------------------------------------------------------------
 * Textures
 * ------------------------------------------------------------------------- */
int check_noise(uint32_t seed, int x, int y)
{
    uint32_t h = seed ^ ((uint32_t)x * 0x9E3779B1u) ^ ((uint32_t)y * 0x85EBCA77u);

    h ^= h >> 15;
    h *= 0x2C1B3C6Du;
    h ^= h >> 12;
    h *= 0x297A2D39u;
    h ^= h >> 15;
    return (int)(h & 255);
}

double check_smooth(uint32_t seed, double x, double y)
{
    double gx = floor(x / 4.0), gy = floor(y / 4.0);
    double fx = x / 4.0 - gx, fy = y / 4.0 - gy;
    int    ix = (int)gx, iy = (int)gy;
    double top    = check_noise(seed, ix, iy) * (1 - fx) + check_noise(seed, ix + 1, iy) * fx;
    double bottom = check_noise(seed, ix, iy + 1) * (1 - fx) + check_noise(seed, ix + 1, iy + 1) * fx;

    return top * (1 - fy) + bottom * fy;
}

void check_fill_noise(mtd_frame *frame, uint32_t seed, int shift_x, int shift_y)
{
    for (int y = 0; y < frame->height; y++)
        for (int x = 0; x < frame->width; x++)
            frame->pixels[(size_t)y * frame->width + x] = (uint8_t)check_noise(seed, x - shift_x, y - shift_y);
}

void check_fill_smooth(mtd_frame *frame, uint32_t seed, double shift_x, double shift_y)
{
    for (int y = 0; y < frame->height; y++)
        for (int x = 0; x < frame->width; x++) {
            double value = check_smooth(seed, x - shift_x, y - shift_y);

            frame->pixels[(size_t)y * frame->width + x] = (uint8_t)floor(value + 0.5);
        }
}
