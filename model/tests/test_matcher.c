/* ---------------------------------------------------------------------------
 * test_matcher.c   block matcher against direct computations
 * ------------------------------------------------------------------------- */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "check.h"

/* ----------------------------------------------------------------------------
 * Direct computations
 * ------------------------------------------------------------------------- */

/* SAD of tile (tx, ty) at offset (ox, oy), straight from both frames */
static int direct_sad(const mtd_variant *v, const mtd_frame *previous, const mtd_frame *frame,
                      int tx, int ty, int ox, int oy)
{
    int left = v->origin_x + tx * v->pitch + v->range + 1;
    int top  = v->origin_y + ty * v->pitch + v->range + 1;
    int sum  = 0;

    for (int k = 0; k < 9; k++)
        for (int j = 0; j < 9; j++)
            sum += abs(frame->pixels[(top + oy + k) * frame->width + left + ox + j]
                       - previous->pixels[(top + k) * previous->width + left + j]);
    return sum;
}

/* vertex of the parabola through three scores, in 1/16 px, rounded half up */
static int direct_parabola(int before, int best, int after)
{
    int n = before - after;
    int e = before + after - 2 * best;
    int q;

    if (e == 0)
        return 0;
    q = (16 * abs(n) + e) / (2 * e);
    return n < 0 ? -q : q;
}

/* expected pair of a tile whose best is at (ox, oy), from brute-force SADs */
static void direct_pair(const mtd_variant *v, const mtd_frame *previous, const mtd_frame *frame,
                        int tx, int ty, int ox, int oy, int *dx, int *dy)
{
    int best = direct_sad(v, previous, frame, tx, ty, ox, oy);

    *dx = 16 * ox + direct_parabola(direct_sad(v, previous, frame, tx, ty, ox - 1, oy), best,
                                    direct_sad(v, previous, frame, tx, ty, ox + 1, oy));
    *dy = 16 * oy + direct_parabola(direct_sad(v, previous, frame, tx, ty, ox, oy - 1), best,
                                    direct_sad(v, previous, frame, tx, ty, ox, oy + 1));
}

/* ----------------------------------------------------------------------------
 * Fixture: two frames, templates of the first, pairs of the second
 * ------------------------------------------------------------------------- */
typedef struct {
    mtd_variant   variant;
    mtd_registers regs;
    mtd_frame     previous, frame;
    mtd_templates templates;
    mtd_pair     *pairs;
    int           count;
} fixture;

static void fixture_open(fixture *f, char name)
{
    mtd_variant_init(&f->variant, name);
    mtd_registers_default(&f->regs);
    f->previous = check_frame_alloc(f->variant.width, f->variant.height);
    f->frame    = check_frame_alloc(f->variant.width, f->variant.height);
    f->pairs    = calloc((size_t)f->variant.tiles_x * f->variant.tiles_y, sizeof *f->pairs);
    if (!f->pairs || mtd_templates_alloc(&f->templates, &f->variant))
        abort();
    f->count = -1;
}

static void fixture_match(fixture *f)
{
    mtd_templates_cut(&f->templates, &f->variant, &f->previous);
    f->count = mtd_match(&f->variant, &f->regs, &f->templates, &f->frame, f->pairs);
}

static void fixture_close(fixture *f)
{
    check_frame_free(&f->previous);
    check_frame_free(&f->frame);
    mtd_templates_free(&f->templates);
    free(f->pairs);
}

static int tile_count(const fixture *f)
{
    return f->variant.tiles_x * f->variant.tiles_y;
}

/* every tile valid, in raster order, each equal to the direct pair at (ox, oy) */
static int expect_every_tile(fixture *f, int ox, int oy, const char *what)
{
    int failed = 0;

    if (f->count != tile_count(f))
        return check_fail("%s: %d pairs, want %d", what, f->count, tile_count(f));
    for (int i = 0; i < f->count && failed < 5; i++) {
        int tx = i % f->variant.tiles_x, ty = i / f->variant.tiles_x, dx, dy;

        direct_pair(&f->variant, &f->previous, &f->frame, tx, ty, ox, oy, &dx, &dy);
        if (f->pairs[i].tx != tx || f->pairs[i].ty != ty || f->pairs[i].dx != dx || f->pairs[i].dy != dy)
            failed += check_fail("%s: pair %d is (%d,%d) %d %d, want (%d,%d) %d %d", what, i,
                                 f->pairs[i].tx, f->pairs[i].ty, f->pairs[i].dx, f->pairs[i].dy,
                                 tx, ty, dx, dy);
    }
    return failed != 0;
}

/* ----------------------------------------------------------------------------
 * Integer shift
 * ------------------------------------------------------------------------- */
static int integer_shift(void)
{
    static const int shifts[][2] = { { 5, -3 }, { 0, 0 }, { -7, 11 } };
    int failed = 0;

    for (int s = 0; s < 3; s++) {
        fixture f;
        char    what[64];

        fixture_open(&f, 'B');
        check_fill_noise(&f.previous, 11, 0, 0);
        check_fill_noise(&f.frame, 11, shifts[s][0], shifts[s][1]);
        fixture_match(&f);
        snprintf(what, sizeof what, "shift (%d,%d)", shifts[s][0], shifts[s][1]);
        failed |= expect_every_tile(&f, shifts[s][0], shifts[s][1], what);
        fixture_close(&f);
    }
    return failed;
}

/* ----------------------------------------------------------------------------
 * Sub-pixel shift of a smooth texture, within 2/16 px of the truth
 * ------------------------------------------------------------------------- */
static int subpixel_shift(void)
{
    static const double shifts[][2] = { { 2.25, -1.5 }, { -3.5, 0.75 }, { 0.125, 4.625 } };
    int failed = 0;

    for (int s = 0; s < 3; s++) {
        fixture f;
        int     want_x = (int)(16 * shifts[s][0]), want_y = (int)(16 * shifts[s][1]);
        int     worst = 0;

        fixture_open(&f, 'B');
        check_fill_smooth(&f.previous, 23, 0, 0);
        check_fill_smooth(&f.frame, 23, shifts[s][0], shifts[s][1]);
        fixture_match(&f);

        for (int i = 0; i < f.count; i++) {
            int error_x = abs(f.pairs[i].dx - want_x), error_y = abs(f.pairs[i].dy - want_y);

            if (error_x > worst)
                worst = error_x;
            if (error_y > worst)
                worst = error_y;
        }
        printf("    shift (%g,%g): %d of %d pairs, worst error %d/16 px\n", shifts[s][0],
               shifts[s][1], f.count, tile_count(&f), worst);
        if (f.count * 10 < tile_count(&f) * 9)
            failed |= check_fail("shift (%g,%g): fewer than 90%% of tiles gave pairs", shifts[s][0], shifts[s][1]);
        if (worst > 2)
            failed |= check_fail("shift (%g,%g): an offset is %d/16 px from the truth", shifts[s][0], shifts[s][1], worst);
        fixture_close(&f);
    }
    return failed;
}

/* ----------------------------------------------------------------------------
 * Pan of exactly R, and of R + 1
 * ------------------------------------------------------------------------- */
static int pan_at_range(void)
{
    static const int directions[][2] = { { 1, 0 }, { 0, 1 }, { 1, 1 }, { -1, -1 }, { 1, -1 }, { -1, 0 } };
    static const char names[] = { 'A', 'B', 'W' };
    int failed = 0;

    for (int n = 0; n < 3; n++)
        for (int d = 0; d < 6; d++) {
            fixture f;
            int     ox, oy;
            char    what[64];

            fixture_open(&f, names[n]);
            ox = directions[d][0] * f.variant.range;
            oy = directions[d][1] * f.variant.range;
            check_fill_noise(&f.previous, 5, 0, 0);
            check_fill_noise(&f.frame, 5, ox, oy);
            fixture_match(&f);
            snprintf(what, sizeof what, "variant %c pan (%d,%d)", names[n], ox, oy);
            failed |= expect_every_tile(&f, ox, oy, what);
            fixture_close(&f);
        }
    return failed;
}

static int pan_beyond_range(void)
{
    static const int directions[][2] = { { 1, 0 }, { 0, -1 }, { 1, 1 } };
    int failed = 0;

    for (int d = 0; d < 3; d++) {
        fixture f;
        int     ox, oy;

        fixture_open(&f, 'B');
        ox = directions[d][0] * (f.variant.range + 1);
        oy = directions[d][1] * (f.variant.range + 1);
        check_fill_noise(&f.previous, 5, 0, 0);
        check_fill_noise(&f.frame, 5, ox, oy);
        fixture_match(&f);
        if (f.count != 0)
            failed |= check_fail("pan (%d,%d): %d pairs, want 0", ox, oy, f.count);
        fixture_close(&f);
    }
    return failed;
}

/* ----------------------------------------------------------------------------
 * Best on the last candidate row against a brute-force search of the tile
 * ------------------------------------------------------------------------- */
static int last_row_parabola_variant(char name)
{
    fixture f;
    int     failed = 0, last_row = 0;

    fixture_open(&f, name);
    check_fill_smooth(&f.previous, 41, 0, 0);
    check_fill_smooth(&f.frame, 41, -0.375, f.variant.range + 0.3125);
    fixture_match(&f);

    for (int i = 0; i < f.count && failed < 5; i++) {
        int tx = f.pairs[i].tx, ty = f.pairs[i].ty;
        int best = 1 << 30, bx = 0, by = 0, dx, dy;

        /* first minimum in candidate raster order */
        for (int oy = -f.variant.range - 1; oy <= f.variant.range + 1; oy++)
            for (int ox = -f.variant.range - 1; ox <= f.variant.range + 1; ox++) {
                int score = direct_sad(&f.variant, &f.previous, &f.frame, tx, ty, ox, oy);

                if (score < best) {
                    best = score;
                    bx   = ox;
                    by   = oy;
                }
            }
        last_row += by == f.variant.range;

        direct_pair(&f.variant, &f.previous, &f.frame, tx, ty, bx, by, &dx, &dy);
        if (f.pairs[i].dx != dx || f.pairs[i].dy != dy)
            failed += check_fail("variant %c tile (%d,%d): offset %d %d, direct %d %d (best at %d,%d)",
                                 name, tx, ty, f.pairs[i].dx, f.pairs[i].dy, dx, dy, bx, by);
    }

    printf("    variant %c: %d pairs of %d tiles, %d with the best on offset +R in y\n",
           name, f.count, tile_count(&f), last_row);
    if (last_row * 10 < tile_count(&f) * 9)
        failed += check_fail("variant %c: fewer than 90%% of tiles have the best on offset +R", name);
    fixture_close(&f);
    return failed != 0;
}

static int last_row_parabola(void)
{
    return last_row_parabola_variant('B') | last_row_parabola_variant('A');
}

/* ----------------------------------------------------------------------------
 * Texture and uniqueness tests
 * ------------------------------------------------------------------------- */
static int flat_frames(void)
{
    fixture f;
    int     failed = 0;

    fixture_open(&f, 'B');
    memset(f.previous.pixels, 128, (size_t)f.variant.width * f.variant.height);
    check_fill_noise(&f.frame, 3, 0, 0);
    fixture_match(&f);
    if (f.count != 0)
        failed |= check_fail("flat templates: %d pairs, want 0", f.count);

    check_fill_noise(&f.previous, 3, 0, 0);
    memset(f.frame.pixels, 128, (size_t)f.variant.width * f.variant.height);
    fixture_match(&f);
    if (f.count != 0)
        failed |= check_fail("flat search frame: %d pairs, want 0", f.count);

    fixture_close(&f);
    return failed;
}

/* one bright pixel of 250 on 50 at every template centre gives texture 4 x 200 */
static void fill_spots(const mtd_variant *v, mtd_frame *frame, int centre_value, int far_value)
{
    int centre = v->range + 5;

    memset(frame->pixels, 50, (size_t)frame->width * frame->height);
    for (int ty = 0; ty < v->tiles_y; ty++)
        for (int tx = 0; tx < v->tiles_x; tx++) {
            int x = v->origin_x + tx * v->pitch + centre;
            int y = v->origin_y + ty * v->pitch + centre;

            frame->pixels[y * frame->width + x] = (uint8_t)centre_value;
            if (far_value >= 0)
                frame->pixels[(y + 8) * frame->width + x + 8] = (uint8_t)far_value;
        }
}

static int texture_threshold(void)
{
    fixture f;
    int     failed = 0;

    fixture_open(&f, 'B');
    fill_spots(&f.variant, &f.previous, 250, -1);
    fill_spots(&f.variant, &f.frame, 250, -1);

    f.regs.texture_min = 800;
    fixture_match(&f);
    if (f.count != tile_count(&f))
        failed |= check_fail("texture 800, minimum 800: %d pairs, want %d", f.count, tile_count(&f));
    else if (f.pairs[0].dx != 0 || f.pairs[0].dy != 0)
        failed |= check_fail("texture 800: offset %d %d, want 0 0", f.pairs[0].dx, f.pairs[0].dy);

    f.regs.texture_min = 801;
    fixture_match(&f);
    if (f.count != 0)
        failed |= check_fail("texture 800, minimum 801: %d pairs, want 0", f.count);

    fixture_close(&f);
    return failed;
}

/* Best a = 13 at offset 0, second b at offset (8, 8): 16 a < 13 b passes at
 * b = 17 and fails at b = 16. */
static int uniqueness_threshold(void)
{
    fixture f;
    int     failed = 0;

    fixture_open(&f, 'B');
    f.regs.texture_min = 0;
    f.regs.uniqueness  = 13;
    fill_spots(&f.variant, &f.previous, 50 + 160, -1);

    fill_spots(&f.variant, &f.frame, 50 + 160 - 13, 50 + 160 - 17);
    fixture_match(&f);
    if (f.count != tile_count(&f))
        failed |= check_fail("best 13, second 17: %d pairs, want %d", f.count, tile_count(&f));

    fill_spots(&f.variant, &f.frame, 50 + 160 - 13, 50 + 160 - 16);
    fixture_match(&f);
    if (f.count != 0)
        failed |= check_fail("best 13, second 16: %d pairs, want 0", f.count);

    fixture_close(&f);
    return failed;
}

/* ----------------------------------------------------------------------------
 * Absent templates
 * ------------------------------------------------------------------------- */
static int absent_templates(void)
{
    fixture f;
    int     failed = 0;

    fixture_open(&f, 'B');
    check_fill_noise(&f.previous, 9, 0, 0);
    check_fill_noise(&f.frame, 9, 1, 1);
    mtd_templates_cut(&f.templates, &f.variant, &f.previous);
    f.templates.present = 0;
    f.count = mtd_match(&f.variant, &f.regs, &f.templates, &f.frame, f.pairs);
    if (f.count != 0)
        failed |= check_fail("absent templates: %d pairs, want 0", f.count);
    fixture_close(&f);
    return failed;
}

int main(void)
{
    static const check_case cases[] = {
        { "matcher_integer_shift",        integer_shift },
        { "matcher_subpixel_shift",       subpixel_shift },
        { "matcher_pan_at_range",         pan_at_range },
        { "matcher_pan_beyond_range",     pan_beyond_range },
        { "matcher_last_row_parabola",    last_row_parabola },
        { "matcher_flat_frames",          flat_frames },
        { "matcher_texture_threshold",    texture_threshold },
        { "matcher_uniqueness_threshold", uniqueness_threshold },
        { "matcher_absent_templates",     absent_templates },
    };

    return check_main(cases, CHECK_COUNT(cases));
}
