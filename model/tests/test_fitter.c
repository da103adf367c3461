/* ---------------------------------------------------------------------------
 * test_fitter.c   hypothesis solve, scoring, refit and validity
 * ------------------------------------------------------------------------- */
#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "check.h"

/* ----------------------------------------------------------------------------
 * Direct geometry
 * ------------------------------------------------------------------------- */

/* frame i point of a pair in 1/16 px, centred */
static void direct_point(const mtd_variant *v, const mtd_pair *pair, long long *x, long long *y)
{
    *x = 16LL * (v->origin_x + pair->tx * v->pitch + v->range + 5 - v->width / 2) + pair->dx;
    *y = 16LL * (v->origin_y + pair->ty * v->pitch + v->range + 5 - v->height / 2) + pair->dy;
}

static mtd_pair make_pair(int tx, int ty, int dx, int dy)
{
    mtd_pair pair = { tx, ty, dx, dy };

    return pair;
}

static int expect_affine(const char *what, const mtd_affine *got, const mtd_affine *want)
{
    if (memcmp(got, want, sizeof *got) == 0)
        return 0;
    return check_fail("%s: got %d %d %d %d %d %d, want %d %d %d %d %d %d", what,
                      got->m11, got->m12, got->m21, got->m22, got->t1, got->t2,
                      want->m11, want->m12, want->m21, want->m22, want->t1, want->t2);
}

/* ----------------------------------------------------------------------------
 * Exact solve: shear m12 = 1/16, t1 = 10/16 px, worked by hand for variant A
 * ------------------------------------------------------------------------- */
static int solve_exact_shear(void)
{
    mtd_variant   v;
    mtd_registers regs;
    mtd_pair      pairs[3];
    mtd_affine    motion;
    const mtd_affine want = { 0, 4096, 0, 0, 160, 0 };
    static const int order[6][3] = { { 0, 1, 2 }, { 0, 2, 1 }, { 1, 0, 2 }, { 1, 2, 0 }, { 2, 0, 1 }, { 2, 1, 0 } };
    int failed = 0;

    mtd_variant_init(&v, 'A');
    mtd_registers_default(&regs);

    /* centred row of tile row ty is 43 ty - 517 px, so s_x = 43 ty - 517 + 10 in 1/16 px */
    pairs[0] = make_pair(5, 10, -(43 * 10 - 517 + 10), 0);
    pairs[1] = make_pair(30, 10, -(43 * 10 - 517 + 10), 0);
    pairs[2] = make_pair(5, 14, -(43 * 14 - 517 + 10), 0);

    for (int o = 0; o < 6; o++) {
        char what[32];

        snprintf(what, sizeof what, "order %d%d%d", order[o][0], order[o][1], order[o][2]);
        memset(&motion, 0, sizeof motion);
        if (!mtd_fit_solve(&v, &regs, &pairs[order[o][0]], &pairs[order[o][1]], &pairs[order[o][2]], &motion))
            failed |= check_fail("%s: rejected", what);
        else
            failed |= expect_affine(what, &motion, &want);
    }
    return failed;
}

/* ----------------------------------------------------------------------------
 * General solve against Cramer's rule in long double
 * ------------------------------------------------------------------------- */
static int solve_rounding(void)
{
    static const mtd_pair triples[][3] = {
        { { 10, 10, 5, -3 }, { 20, 11, -7, 2 }, { 12, 18, 3, 9 } },
        { { 3, 2, -40, 17 }, { 40, 5, 61, -33 }, { 22, 23, -5, 80 } },
        { { 30, 20, 200, -150 }, { 1, 1, -180, 170 }, { 35, 4, 90, 100 } },
    };
    mtd_variant   v;
    mtd_registers regs;
    int failed = 0, toward_zero = 0;

    mtd_variant_init(&v, 'A');
    mtd_registers_default(&regs);

    for (unsigned c = 0; c < sizeof triples / sizeof triples[0]; c++) {
        long long   x[3], y[3];
        long double sx[3], sy[3], a2, b2, a3, b3, det, exact[4], got[4];
        mtd_affine  motion;

        for (int k = 0; k < 3; k++) {
            direct_point(&v, &triples[c][k], &x[k], &y[k]);
            sx[k] = -triples[c][k].dx;
            sy[k] = -triples[c][k].dy;
        }
        a2 = x[1] - x[0]; b2 = y[1] - y[0];
        a3 = x[2] - x[0]; b3 = y[2] - y[0];
        det = a2 * b3 - a3 * b2;
        exact[0] = ((sx[1] - sx[0]) * b3 - (sx[2] - sx[0]) * b2) / det * 65536;
        exact[1] = (a2 * (sx[2] - sx[0]) - a3 * (sx[1] - sx[0])) / det * 65536;
        exact[2] = ((sy[1] - sy[0]) * b3 - (sy[2] - sy[0]) * b2) / det * 65536;
        exact[3] = (a2 * (sy[2] - sy[0]) - a3 * (sy[1] - sy[0])) / det * 65536;

        if (!mtd_fit_solve(&v, &regs, &triples[c][0], &triples[c][1], &triples[c][2], &motion)) {
            failed |= check_fail("triple %u: rejected", c);
            continue;
        }
        got[0] = motion.m11; got[1] = motion.m12; got[2] = motion.m21; got[3] = motion.m22;

        /* truncation: strictly less than one step, never past the exact value */
        for (int r = 0; r < 4; r++) {
            if (fabsl(got[r] - exact[r]) >= 1 || fabsl(got[r]) > fabsl(exact[r]) + 1e-9L)
                failed |= check_fail("triple %u entry %d: %d, exact %.6Lf", c, r, (int)got[r], exact[r]);
            toward_zero += exact[r] < 0 && exact[r] != floorl(exact[r]);
        }

        /* t = 16 s1 - M x1 with the solved M, floored */
        {
            long double t1 = 16 * sx[0] - (got[0] * x[0] + got[1] * y[0]) / 4096;
            long double t2 = 16 * sy[0] - (got[2] * x[0] + got[3] * y[0]) / 4096;

            if (motion.t1 < t1 - 1e-9L || motion.t1 >= t1 + 1 || motion.t2 < t2 - 1e-9L || motion.t2 >= t2 + 1)
                failed |= check_fail("triple %u: t %d %d, exact %.4Lf %.4Lf", c, motion.t1, motion.t2, t1, t2);
        }
    }
    if (toward_zero == 0)
        failed |= check_fail("no negative fractional entry, truncation not exercised");
    return failed;
}

/* ----------------------------------------------------------------------------
 * Collinear and small-area triples
 * ------------------------------------------------------------------------- */
static int collinear_rejected(void)
{
    mtd_variant   v;
    mtd_registers regs;
    mtd_affine    motion;
    mtd_pair      row[3] = { { 2, 7, 12, 5 }, { 9, 7, -30, 5 }, { 31, 7, 44, 5 } };
    mtd_pair      area[3];
    int failed = 0;

    mtd_variant_init(&v, 'A');
    mtd_registers_default(&regs);

    regs.fit_area_min = 0;
    if (mtd_fit_solve(&v, &regs, &row[0], &row[1], &row[2], &motion))
        failed |= check_fail("one tile row, equal dy: accepted with fit_area_min 0");

    /* D = 1024 x 640 = 10 x 2^16; t2 = -floor(4915 x -8272 / 4096) */
    area[0] = make_pair(0, 0, 0, 0);
    area[1] = make_pair(1, 0, 336, 0);
    area[2] = make_pair(0, 1, 0, -48);
    regs.fit_area_min = 10;
    if (!mtd_fit_solve(&v, &regs, &area[0], &area[1], &area[2], &motion))
        failed |= check_fail("area exactly 10 x 2^16: rejected with fit_area_min 10");
    else {
        const mtd_affine want = { -21504, 0, 0, 4915, -77700, 9926 };

        failed |= expect_affine("area exactly 10 x 2^16", &motion, &want);
    }
    regs.fit_area_min = 11;
    if (mtd_fit_solve(&v, &regs, &area[0], &area[1], &area[2], &motion))
        failed |= check_fail("area 10 x 2^16: accepted with fit_area_min 11");
    return failed;
}

static int collinear_frame(void)
{
    mtd_variant   v;
    mtd_registers regs;
    mtd_pair      pairs[20];
    mtd_fit       fit;
    const mtd_affine zero = { 0, 0, 0, 0, 0, 0 };
    int failed = 0;

    mtd_variant_init(&v, 'A');
    mtd_registers_default(&regs);
    for (int i = 0; i < 20; i++)
        pairs[i] = make_pair(2 * i, 12, 3 * i - 30, -7);

    mtd_fit_frame(&v, &regs, 0, 0, pairs, 20, &fit);
    if (fit.valid || fit.best_index != -1 || fit.pairs != 20 || fit.inliers != 0 || fit.best_score != 0)
        failed |= check_fail("one tile row: valid %d best %d N %d inliers %d score %u",
                             fit.valid, fit.best_index, fit.pairs, fit.inliers, fit.best_score);
    failed |= expect_affine("one tile row", &fit.motion, &zero);
    return failed;
}

/* ----------------------------------------------------------------------------
 * Too few pairs, too few inliers, none at all
 * ------------------------------------------------------------------------- */
static void translation_pairs(mtd_pair *pairs, int count, int dx, int dy)
{
    for (int i = 0; i < count; i++)
        pairs[i] = make_pair((i * 7) % 44, (i * 5) % 25, dx, dy);
}

static int pairs_minimum(void)
{
    mtd_variant   v;
    mtd_registers regs;
    mtd_pair      pairs[32];
    mtd_fit       fit;
    const mtd_affine want = { 0, 0, 0, 0, -16 * 40, 16 * 24 };
    int failed = 0;

    mtd_variant_init(&v, 'A');
    mtd_registers_default(&regs);
    translation_pairs(pairs, 32, 40, -24);

    mtd_fit_frame(&v, &regs, 3, 0, pairs, 15, &fit);
    if (fit.valid || fit.best_index < 0 || fit.inliers != 15)
        failed |= check_fail("15 pairs: valid %d best %d inliers %d, want 0, >= 0, 15",
                             fit.valid, fit.best_index, fit.inliers);

    mtd_fit_frame(&v, &regs, 3, 0, pairs, 16, &fit);
    if (!fit.valid || fit.inliers != 16 || fit.best_score != 0)
        failed |= check_fail("16 pairs: valid %d inliers %d score %u", fit.valid, fit.inliers, fit.best_score);
    failed |= expect_affine("16 pairs", &fit.motion, &want);

    regs.fit_inliers_min = 16;
    mtd_fit_frame(&v, &regs, 3, 0, pairs, 16, &fit);
    if (!fit.valid)
        failed |= check_fail("16 inliers, minimum 16: invalid");
    regs.fit_inliers_min = 17;
    mtd_fit_frame(&v, &regs, 3, 0, pairs, 16, &fit);
    if (fit.valid)
        failed |= check_fail("16 inliers, minimum 17: valid");
    return failed;
}

static int no_pairs(void)
{
    mtd_variant   v;
    mtd_registers regs;
    mtd_pair      pairs[2] = { { 1, 1, 0, 0 }, { 5, 9, 3, 3 } };
    mtd_fit       fit;
    const mtd_affine zero = { 0, 0, 0, 0, 0, 0 };
    int failed = 0;

    mtd_variant_init(&v, 'B');
    mtd_registers_default(&regs);
    for (int count = 0; count <= 2; count++) {
        mtd_fit_frame(&v, &regs, 0, 1, pairs, count, &fit);
        if (fit.valid || fit.best_index != -1 || fit.pairs != count || fit.best_score != 0 || fit.inliers != 0)
            failed |= check_fail("%d pairs: valid %d best %d N %d", count, fit.valid, fit.best_index, fit.pairs);
        failed |= expect_affine("no hypothesis", &fit.motion, &zero);
    }
    return failed;
}

/* ----------------------------------------------------------------------------
 * Budget rounding
 * ------------------------------------------------------------------------- */
static int budget(void)
{
    static const struct { char name; uint32_t hypotheses; int budget; } expected[] = {
        { 'A', 0, 1024 }, { 'A', 1023, 1024 }, { 'A', 1024, 1024 }, { 'A', 1025, 1032 },
        { 'A', 1031, 1032 }, { 'B', 0, 1026 }, { 'B', 1025, 1026 }, { 'W', 2047, 2049 },
        { 'A', 70000, 4096 }, { 'B', 65535, 4098 }, { 'A', 4095, 4096 },
    };
    int failed = 0;

    for (unsigned c = 0; c < sizeof expected / sizeof expected[0]; c++) {
        mtd_variant   v;
        mtd_registers regs;

        mtd_variant_init(&v, expected[c].name);
        mtd_registers_default(&regs);
        regs.fit_hypotheses = expected[c].hypotheses;
        if (mtd_fit_budget(&v, &regs) != expected[c].budget)
            failed |= check_fail("variant %c, %u hypotheses: budget %d, want %d", expected[c].name,
                                 expected[c].hypotheses, mtd_fit_budget(&v, &regs), expected[c].budget);
    }
    return failed;
}

/* ----------------------------------------------------------------------------
 * Ties go to the lower index: every accepted hypothesis scores 0
 * ------------------------------------------------------------------------- */
static int first_accepted(const mtd_registers *regs, unsigned tag, unsigned channel,
                          const long long *x, const long long *y, int count)
{
    uint32_t z = regs->fit_seed ^ (tag << 16) ^ (channel << 8);

    if (z == 0)
        z = 0x9E3779B9u;
    for (int step = 0; step < 8; step++) {
        z ^= z << 13; z ^= z >> 17; z ^= z << 5;
    }
    for (int h = 0; h < 1024; h++) {
        int index[3];

        for (int k = 0; k < 3; k++) {
            z ^= z << 13; z ^= z >> 17; z ^= z << 5;
            index[k] = (int)(((unsigned long long)z * (unsigned)count) >> 32);
        }
        if (index[0] != index[1] && index[0] != index[2] && index[1] != index[2]) {
            long long area = (x[index[1]] - x[index[0]]) * (y[index[2]] - y[index[0]])
                           - (x[index[2]] - x[index[0]]) * (y[index[1]] - y[index[0]]);

            if (llabs(area) >= (long long)regs->fit_area_min * 65536)
                return h;
        }
    }
    return -1;
}

static int tie_lower_index(void)
{
    mtd_variant   v;
    mtd_registers regs;
    mtd_pair      pairs[12];
    long long     x[12], y[12];
    int           failed = 0, exercised = 0;
    const unsigned channel = 1;

    mtd_variant_init(&v, 'B');
    mtd_registers_default(&regs);
    regs.fit_pairs_min = 3;
    for (int i = 0; i < 12; i++) {
        pairs[i] = make_pair((i * 11) % 36, (i * 3) % 20, -25, 14);
        direct_point(&v, &pairs[i], &x[i], &y[i]);
    }

    /* every tag's best is its first accepted hypothesis, by direct xorshift */
    for (unsigned tag = 0; tag < 24; tag++) {
        mtd_fit fit;
        int     want = first_accepted(&regs, tag, channel, x, y, 12);

        mtd_fit_frame(&v, &regs, tag, channel, pairs, 12, &fit);
        exercised += want >= 1;
        if (fit.best_index != want || fit.best_score != 0 || !fit.valid)
            failed |= check_fail("tag %u: best %d score %u valid %d, want %d score 0 valid", tag,
                                 fit.best_index, fit.best_score, fit.valid, want);
    }
    printf("    %d of 24 tags reject hypothesis 0\n", exercised);
    if (exercised < 3)
        failed |= check_fail("too few tags exercise the tie rule");
    return failed;
}

/* ----------------------------------------------------------------------------
 * Inlier boundary: r = T^2 is not an inlier
 * ------------------------------------------------------------------------- */
static int inlier_boundary(void)
{
    mtd_variant   v;
    mtd_registers regs;
    mtd_pair      pairs[22];
    mtd_fit       fit;
    int           failed = 0;

    mtd_variant_init(&v, 'A');
    mtd_registers_default(&regs);
    translation_pairs(pairs, 22, 40, -24);
    pairs[20].dx += 15;            /* r = 225 */
    pairs[21].dx += 16;            /* r = 256 = T^2 */

    mtd_fit_frame(&v, &regs, 9, 0, pairs, 22, &fit);
    if (fit.inliers != 21 || fit.best_score != 225 + 256)
        failed |= check_fail("inliers %d score %u, want 21 and 481", fit.inliers, fit.best_score);
    return failed;
}

/* ----------------------------------------------------------------------------
 * Inliers collinear in whole pixels: Det = 0 keeps the hypothesis
 * ------------------------------------------------------------------------- */
static int refit_degenerate(void)
{
    mtd_variant   v;
    mtd_registers regs;
    mtd_pair      pairs[3] = { { 0, 7, 0, 0 }, { 20, 7, 0, 8 }, { 40, 7, 0, 0 } };
    mtd_affine    want;
    mtd_fit       fit;
    int           failed = 0;

    mtd_variant_init(&v, 'A');
    mtd_registers_default(&regs);
    regs.fit_area_min  = 1;
    regs.fit_pairs_min = 3;
    regs.fit_inliers_min = 3;

    if (!mtd_fit_solve(&v, &regs, &pairs[0], &pairs[1], &pairs[2], &want))
        return check_fail("triple rejected, case not exercised");
    mtd_fit_frame(&v, &regs, 0, 0, pairs, 3, &fit);
    if (fit.best_index < 0 || !fit.valid || fit.inliers != 3)
        failed |= check_fail("best %d valid %d inliers %d", fit.best_index, fit.valid, fit.inliers);
    failed |= expect_affine("hypothesis kept", &fit.motion, &want);
    return failed;
}

/* ----------------------------------------------------------------------------
 * Known affine, 30 percent outliers, within 1/32 px over the frame
 * ------------------------------------------------------------------------- */
static uint32_t lcg(uint32_t *state)
{
    *state = *state * 1664525u + 1013904223u;
    return *state >> 8;
}

typedef struct {
    double m11, m12, m21, m22, t1, t2;     /* pixels */
} real_affine;

/* pair of tile (tx, ty) under G, with the displacement rounded to 1/16 px */
static mtd_pair affine_pair(const mtd_variant *v, const real_affine *g, int tx, int ty)
{
    double xp = v->origin_x + tx * v->pitch + v->range + 5 - v->width / 2;
    double yp = v->origin_y + ty * v->pitch + v->range + 5 - v->height / 2;
    double a = 1 + g->m11, b = g->m12, c = g->m21, d = 1 + g->m22;
    double det = a * d - b * c;
    double rx = xp - g->t1, ry = yp - g->t2;
    double xi = (d * rx - b * ry) / det, yi = (-c * rx + a * ry) / det;

    return make_pair(tx, ty, (int)lround(16 * (xi - xp)), (int)lround(16 * (yi - yp)));
}

static double frame_error(const mtd_variant *v, const mtd_affine *fit, const real_affine *g)
{
    double worst = 0;

    for (int corner = 0; corner < 5; corner++) {
        double x = corner == 4 ? 0 : (corner & 1 ? 1 : -1) * v->width / 2.0;
        double y = corner == 4 ? 0 : (corner & 2 ? 1 : -1) * v->height / 2.0;
        double ex = (fit->m11 * x + fit->m12 * y) / 65536 + fit->t1 / 256.0 - (g->m11 * x + g->m12 * y + g->t1);
        double ey = (fit->m21 * x + fit->m22 * y) / 65536 + fit->t2 / 256.0 - (g->m21 * x + g->m22 * y + g->t2);

        worst = fmax(worst, fmax(fabs(ex), fabs(ey)));
    }
    return worst;
}

static int outliers(void)
{
    static const struct { double angle, zoom, t1, t2; } motions[] = {
        { 0.4, 1.004, 3.3, -2.7 },
        { -0.7, 0.995, -6.1, 4.45 },
        { 0.0, 1.0, 11.9, -0.6 },
    };
    mtd_variant   v;
    mtd_registers regs;
    int           count, failed = 0;
    mtd_pair     *pairs;

    mtd_variant_init(&v, 'A');
    mtd_registers_default(&regs);
    count = v.tiles_x * v.tiles_y;
    pairs = calloc((size_t)count, sizeof *pairs);

    for (unsigned c = 0; c < sizeof motions / sizeof motions[0]; c++) {
        double      angle = motions[c].angle * 3.14159265358979 / 180;
        real_affine g = { motions[c].zoom * cos(angle) - 1, -motions[c].zoom * sin(angle),
                          motions[c].zoom * sin(angle), motions[c].zoom * cos(angle) - 1,
                          motions[c].t1, motions[c].t2 };
        uint32_t    random = 1234 + c;
        int         outlier_count = 0;
        mtd_fit     fit;
        double      error;

        for (int i = 0; i < count; i++) {
            pairs[i] = affine_pair(&v, &g, i % v.tiles_x, i / v.tiles_x);
            if (abs(pairs[i].dx) > 511 || abs(pairs[i].dy) > 511)
                abort();
        }

        /* exactly 30 percent of the tiles, chosen at random */
        while (outlier_count < count * 3 / 10) {
            int i = (int)(lcg(&random) % (uint32_t)count);

            if (pairs[i].dx == 1000)
                continue;
            pairs[i].dx = 1000;
            outlier_count++;
        }
        for (int i = 0; i < count; i++)
            if (pairs[i].dx == 1000) {
                pairs[i].dx = (int)(lcg(&random) % 513) - 256;
                pairs[i].dy = (int)(lcg(&random) % 513) - 256;
            }

        mtd_fit_frame(&v, &regs, c, 0, pairs, count, &fit);
        error = frame_error(&v, &fit.motion, &g);
        printf("    motion %u: valid %d, %d inliers of %d, worst error %.4f px\n", c, fit.valid,
               fit.inliers, count, error);
        if (!fit.valid || fit.inliers < count - outlier_count)
            failed |= check_fail("motion %u: valid %d inliers %d", c, fit.valid, fit.inliers);
        if (error > 1.0 / 32)
            failed |= check_fail("motion %u: %.4f px from the truth, limit 1/32", c, error);
    }

    free(pairs);
    return failed;
}

/* ----------------------------------------------------------------------------
 * Refit against least squares in long double
 * ------------------------------------------------------------------------- */
static int refit_least_squares(void)
{
    real_affine   g = { 0.011, -0.007, 0.005, -0.009, -6.2, 4.7 };
    mtd_variant   v;
    mtd_registers regs;
    mtd_pair     *pairs;
    mtd_fit       fit;
    uint32_t      random = 99;
    int           count, failed = 0;
    long double   n = 0, sx = 0, sy = 0, su = 0, sv = 0, sxx = 0, sxy = 0, syy = 0;
    long double   sxu = 0, syu = 0, sxv = 0, syv = 0;

    mtd_variant_init(&v, 'A');
    mtd_registers_default(&regs);
    count = v.tiles_x * v.tiles_y;
    pairs = calloc((size_t)count, sizeof *pairs);

    /* noise of up to 6/16 px keeps every pair an inlier at T = 16 */
    for (int i = 0; i < count; i++) {
        long long x, y;
        long double xs, ys, u, w;

        pairs[i] = affine_pair(&v, &g, i % v.tiles_x, i / v.tiles_x);
        pairs[i].dx += (int)(lcg(&random) % 7) - 3;
        pairs[i].dy += (int)(lcg(&random) % 7) - 3;
        if (abs(pairs[i].dx) > 511 || abs(pairs[i].dy) > 511)
            abort();

        direct_point(&v, &pairs[i], &x, &y);
        xs = floorl(x / 16.0L);
        ys = floorl(y / 16.0L);
        u  = -pairs[i].dx;
        w  = -pairs[i].dy;
        n++; sx += xs; sy += ys; su += u; sv += w;
        sxx += xs * xs; sxy += xs * ys; syy += ys * ys;
        sxu += xs * u; syu += ys * u; sxv += xs * w; syv += ys * w;
    }

    mtd_fit_frame(&v, &regs, 0, 0, pairs, count, &fit);
    if (!fit.valid || fit.inliers != count)
        failed |= check_fail("valid %d inliers %d of %d", fit.valid, fit.inliers, count);

    {
        long double cxx = sxx / n - sx * sx / n / n, cxy = sxy / n - sx * sy / n / n, cyy = syy / n - sy * sy / n / n;
        long double cxu = sxu / n - sx * su / n / n, cyu = syu / n - sy * su / n / n;
        long double cxv = sxv / n - sx * sv / n / n, cyv = syv / n - sy * sv / n / n;
        long double det = cxx * cyy - cxy * cxy;
        long double m[4] = {
            (cxu * cyy - cyu * cxy) / det * 4096, (cyu * cxx - cxu * cxy) / det * 4096,
            (cxv * cyy - cyv * cxy) / det * 4096, (cyv * cxx - cxv * cxy) / det * 4096,
        };
        int32_t got[4] = { fit.motion.m11, fit.motion.m12, fit.motion.m21, fit.motion.m22 };
        long double t1 = (16 * su - (got[0] * sx + got[1] * sy) / 256) / n;
        long double t2 = (16 * sv - (got[2] * sx + got[3] * sy) / 256) / n;

        for (int r = 0; r < 4; r++)
            if (fabsl(got[r] - m[r]) >= 1 || fabsl((long double)got[r]) > fabsl(m[r]) + 1e-6L)
                failed |= check_fail("entry %d: %d, least squares %.4Lf", r, got[r], m[r]);
        if (fabsl(fit.motion.t1 - t1) > 1 + 1e-6L || fabsl(fit.motion.t2 - t2) > 1 + 1e-6L)
            failed |= check_fail("t %d %d, least squares %.3Lf %.3Lf", fit.motion.t1, fit.motion.t2, t1, t2);
    }

    free(pairs);
    return failed;
}

int main(void)
{
    static const check_case cases[] = {
        { "fitter_solve_exact_shear",    solve_exact_shear },
        { "fitter_solve_rounding",       solve_rounding },
        { "fitter_collinear_rejected",   collinear_rejected },
        { "fitter_collinear_frame",      collinear_frame },
        { "fitter_pairs_minimum",        pairs_minimum },
        { "fitter_no_pairs",             no_pairs },
        { "fitter_budget",               budget },
        { "fitter_tie_lower_index",      tie_lower_index },
        { "fitter_inlier_boundary",      inlier_boundary },
        { "fitter_refit_degenerate",     refit_degenerate },
        { "fitter_outliers",             outliers },
        { "fitter_refit_least_squares",  refit_least_squares },
    };

    return check_main(cases, CHECK_COUNT(cases));
}
