/* ---------------------------------------------------------------------------
 * test_compose.c   motion composition, saturation and envelope
 * ------------------------------------------------------------------------- */
#include <math.h>
#include <stdio.h>
#include <string.h>

#include "check.h"

static int expect_affine(const char *what, const mtd_affine *got, const mtd_affine *want)
{
    if (memcmp(got, want, sizeof *got) == 0)
        return 0;
    return check_fail("%s: got %d %d %d %d %d %d, want %d %d %d %d %d %d", what,
                      got->m11, got->m12, got->m21, got->m22, got->t1, got->t2,
                      want->m11, want->m12, want->m21, want->m22, want->t1, want->t2);
}

/* ----------------------------------------------------------------------------
 * Worked by hand
 * ------------------------------------------------------------------------- */
static int translations(void)
{
    const mtd_affine outer = { 0, 0, 0, 0, 300, -1200 };
    const mtd_affine inner = { 0, 0, 0, 0, -45, 77 };
    const mtd_affine want  = { 0, 0, 0, 0, 255, -1123 };
    mtd_affine result;

    mtd_affine_compose(&outer, &inner, &result);
    return expect_affine("two translations", &result, &want);
}

static int zoom(void)
{
    /* (1 + 1/64)^2 - 1 = 2/64 + 1/4096, so 2048 + 16; t1 = -1000 + 50 + floor(-15.625),
     * t2 = 333 - 60 + floor(5.203) */
    const mtd_affine outer = { 1024, 0, 0, 1024, 50, -60 };
    const mtd_affine inner = { 1024, 0, 0, 1024, -1000, 333 };
    const mtd_affine want  = { 2064, 0, 0, 2064, -966, 278 };
    mtd_affine result;

    mtd_affine_compose(&outer, &inner, &result);
    return expect_affine("two zooms of 1/64", &result, &want);
}

static int rotation_order(void)
{
    /* outer shear 1/16 in x by y, inner shear 1/16 in y by x: the product
     * lands in m11 only, 4096 x 4096 / 2^16 = 256, and not in m22 */
    const mtd_affine outer = { 0, 4096, 0, 0, 0, 0 };
    const mtd_affine inner = { 0, 0, 4096, 0, 512, -256 };
    const mtd_affine want  = { 256, 4096, 4096, 0, 512 - 16, -256 };
    mtd_affine result;

    mtd_affine_compose(&outer, &inner, &result);
    return expect_affine("outer after inner", &result, &want);
}

/* ----------------------------------------------------------------------------
 * Against a direct application of both maps in double
 * ------------------------------------------------------------------------- */
static void apply(const mtd_affine *map, double x, double y, double *u, double *v)
{
    *u = x + (map->m11 * x + map->m12 * y) / 65536.0 + map->t1 / 256.0;
    *v = y + (map->m21 * x + map->m22 * y) / 65536.0 + map->t2 / 256.0;
}

static int direct(void)
{
    static const mtd_affine maps[][2] = {
        { { 1200, -800, 650, 900, 3000, -2500 }, { -300, 1500, -1400, 200, -7000, 1234 } },
        { { -4000, 0, 0, -4000, -777, 888 }, { 2500, -2500, 2500, 2500, 12345, -54321 } },
        { { 17, -3, 5, -11, 1, -1 }, { -19, 23, -29, 31, -3, 3 } },
    };
    int failed = 0;

    for (unsigned c = 0; c < sizeof maps / sizeof maps[0]; c++) {
        mtd_affine result;

        mtd_affine_compose(&maps[c][0], &maps[c][1], &result);
        for (int corner = 0; corner < 4; corner++) {
            double x = corner & 1 ? 960 : -960, y = corner & 2 ? 540 : -540;
            double u1, v1, u2, v2, u, v;
            /* one LSB of each product entry and of the translation term */
            double bound = (fabs(x) + fabs(y) + 256) / 65536.0 + 1e-9;

            apply(&maps[c][1], x, y, &u1, &v1);
            apply(&maps[c][0], u1, v1, &u2, &v2);
            apply(&result, x, y, &u, &v);
            if (fabs(u - u2) > bound || fabs(v - v2) > bound)
                failed |= check_fail("case %u corner (%g,%g): composed (%.5f,%.5f), direct (%.5f,%.5f)",
                                     c, x, y, u, v, u2, v2);
        }
    }
    return failed;
}

/* ----------------------------------------------------------------------------
 * Saturation and aliasing
 * ------------------------------------------------------------------------- */
static int saturation(void)
{
    int failed = 0;
    mtd_affine result;

    {
        const mtd_affine big  = { 131071, 0, 0, 131071, 524287, -524288 };
        const mtd_affine want = { 131071, 0, 0, 131071, 524287, -524288 };

        mtd_affine_compose(&big, &big, &result);
        failed |= expect_affine("positive matrix, both translations", &result, &want);
    }
    {
        /* scale 3 after scale -1: (-1)(3) - 1 = -4, below -2 */
        const mtd_affine outer = { 131071, 0, 0, 131071, 0, 0 };
        const mtd_affine inner = { -131072, 0, 0, -131072, 0, 0 };
        const mtd_affine want  = { -131072, 0, 0, -131072, 0, 0 };

        mtd_affine_compose(&outer, &inner, &result);
        failed |= expect_affine("negative matrix", &result, &want);
    }
    {
        /* Ma tc alone drives t out of range */
        const mtd_affine outer = { 131071, 0, 0, 131071, 0, 0 };
        const mtd_affine inner = { 0, 0, 0, 0, 400000, -400000 };
        const mtd_affine want  = { 131071, 0, 0, 131071, 524287, -524288 };

        mtd_affine_compose(&outer, &inner, &result);
        failed |= expect_affine("translation through Ma tc", &result, &want);
    }
    {
        /* (-2)(-2) cancels exactly and must not saturate */
        const mtd_affine minus = { -131072, 0, 0, -131072, 0, 0 };
        const mtd_affine want  = { 0, 0, 0, 0, 0, 0 };

        mtd_affine_compose(&minus, &minus, &result);
        failed |= expect_affine("scale -1 twice", &result, &want);
    }
    return failed;
}

static int aliasing(void)
{
    const mtd_affine outer = { 1200, -800, 650, 900, 3000, -2500 };
    mtd_affine inner = { -300, 1500, -1400, 200, -7000, 1234 };
    mtd_affine separate;

    mtd_affine_compose(&outer, &inner, &separate);
    mtd_affine_compose(&outer, &inner, &inner);
    return expect_affine("result in place of inner", &inner, &separate);
}

/* ----------------------------------------------------------------------------
 * Envelope: every |m| at most 4,096
 * ------------------------------------------------------------------------- */
static int envelope(void)
{
    static const struct { mtd_affine map; int inside; } cases[] = {
        { { 4096, -4096, 4096, -4096, 524287, -524288 }, 1 },
        { { 4097, 0, 0, 0, 0, 0 }, 0 },
        { { 0, -4097, 0, 0, 0, 0 }, 0 },
        { { 0, 0, 4097, 0, 0, 0 }, 0 },
        { { 0, 0, 0, -4097, 0, 0 }, 0 },
        { { 0, 0, 0, 0, 0, 0 }, 1 },
    };
    int failed = 0;

    for (unsigned c = 0; c < sizeof cases / sizeof cases[0]; c++)
        if (mtd_affine_in_envelope(&cases[c].map) != cases[c].inside)
            failed |= check_fail("case %u: in envelope %d, want %d", c,
                                 mtd_affine_in_envelope(&cases[c].map), cases[c].inside);
    return failed;
}

int main(void)
{
    static const check_case cases[] = {
        { "compose_translations",   translations },
        { "compose_zoom",           zoom },
        { "compose_rotation_order", rotation_order },
        { "compose_direct",         direct },
        { "compose_saturation",     saturation },
        { "compose_aliasing",       aliasing },
        { "compose_envelope",       envelope },
    };

    return check_main(cases, CHECK_COUNT(cases));
}
