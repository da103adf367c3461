/* ---------------------------------------------------------------------------
 * fitter.c   RANSAC affine fitter, refit and motion composition
 * ------------------------------------------------------------------------- */
#include <stdlib.h>
#include <string.h>

#include "mtd_model.h"

typedef __int128 wide;

#define MATRIX_MIN       (-(1 << 17))
#define MATRIX_MAX       ((1 << 17) - 1)
#define TRANSLATION_MIN  (-(1 << 19))
#define TRANSLATION_MAX  ((1 << 19) - 1)
#define BUDGET_MIN       1024
#define BUDGET_MAX       4096
#define ENVELOPE_MAX     4096
#define RESIDUAL_CLAMP   255

typedef struct {
    int64_t x, y;              /* frame i point, 1/16 px, centred */
    int64_t sx, sy;            /* displacement to frame i-1, 1/16 px */
} point;

/* ----------------------------------------------------------------------------
 * Exact integer helpers
 * ------------------------------------------------------------------------- */

/* Right shifts of negative values are implementation-defined in C, so every
 * shift of a signed quantity goes through this floor division. */
static int64_t shift_floor(int64_t value, int bits)
{
    int64_t divisor  = (int64_t)1 << bits;
    int64_t quotient = value / divisor;

    if (value % divisor != 0 && value < 0)
        quotient--;
    return quotient;
}

static wide magnitude(wide value)
{
    return value < 0 ? -value : value;
}

static wide trunc_divide(wide numerator, wide denominator)
{
    wide quotient = magnitude(numerator) / magnitude(denominator);

    return (numerator < 0) != (denominator < 0) ? -quotient : quotient;
}

static int in_range(wide value, int64_t low, int64_t high)
{
    return value >= low && value <= high;
}

static int64_t saturate(int64_t value, int64_t low, int64_t high)
{
    return value < low ? low : value > high ? high : value;
}

/* ----------------------------------------------------------------------------
 * Sampler
 * ------------------------------------------------------------------------- */
uint32_t mtd_sampler_seed(uint32_t seed, unsigned tag, unsigned channel)
{
    uint32_t state = seed ^ ((uint32_t)(tag & 0xFFFFu) << 16) ^ ((uint32_t)channel << 8);

    return state ? state : 0x9E3779B9u;
}

uint32_t mtd_sampler_step(uint32_t state)
{
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
}

int mtd_sampler_index(uint32_t state, int count)
{
    return (int)(((uint64_t)state * (uint64_t)count) >> 32);
}

/* ----------------------------------------------------------------------------
 * Pair to point
 * ------------------------------------------------------------------------- */
static void pair_point(const mtd_variant *variant, const mtd_pair *pair, point *result)
{
    int centre_x = variant->origin_x + pair->tx * variant->pitch + variant->range + 5;
    int centre_y = variant->origin_y + pair->ty * variant->pitch + variant->range + 5;

    result->x  = 16 * (centre_x - variant->width / 2) + pair->dx;
    result->y  = 16 * (centre_y - variant->height / 2) + pair->dy;
    result->sx = -pair->dx;
    result->sy = -pair->dy;
}

/* ----------------------------------------------------------------------------
 * Hypothesis solve
 * ------------------------------------------------------------------------- */
static int solve_points(const mtd_registers *regs, const point *first, const point *second,
                        const point *third, mtd_affine *motion)
{
    int64_t a2 = second->x - first->x, b2 = second->y - first->y;
    int64_t a3 = third->x - first->x,  b3 = third->y - first->y;
    int64_t p2 = second->sx - first->sx, p3 = third->sx - first->sx;
    int64_t q2 = second->sy - first->sy, q3 = third->sy - first->sy;
    int64_t determinant = a2 * b3 - a3 * b2;
    int64_t numerator[4] = {
        p2 * b3 - p3 * b2,
        a2 * p3 - a3 * p2,
        q2 * b3 - q3 * b2,
        a2 * q3 - a3 * q2,
    };
    int64_t matrix[4];
    int64_t t1, t2;

    if ((wide)magnitude(determinant) < ((wide)regs->fit_area_min << 16))
        return 0;
    for (int r = 0; r < 4; r++) {
        if (magnitude((wide)numerator[r] * 65536) >= magnitude(determinant) * ((wide)1 << 17))
            return 0;
        matrix[r] = (int64_t)trunc_divide((wide)numerator[r] * 65536, determinant);
    }

    t1 = 16 * first->sx - shift_floor(matrix[0] * first->x + matrix[1] * first->y, 12);
    t2 = 16 * first->sy - shift_floor(matrix[2] * first->x + matrix[3] * first->y, 12);
    if (!in_range(t1, TRANSLATION_MIN, TRANSLATION_MAX) || !in_range(t2, TRANSLATION_MIN, TRANSLATION_MAX))
        return 0;

    motion->m11 = (int32_t)matrix[0];
    motion->m12 = (int32_t)matrix[1];
    motion->m21 = (int32_t)matrix[2];
    motion->m22 = (int32_t)matrix[3];
    motion->t1  = (int32_t)t1;
    motion->t2  = (int32_t)t2;
    return 1;
}

int mtd_fit_solve(const mtd_variant *variant, const mtd_registers *regs,
                  const mtd_pair *first, const mtd_pair *second, const mtd_pair *third,
                  mtd_affine *motion)
{
    point points[3];

    pair_point(variant, first, &points[0]);
    pair_point(variant, second, &points[1]);
    pair_point(variant, third, &points[2]);
    return solve_points(regs, &points[0], &points[1], &points[2], motion);
}

/* ----------------------------------------------------------------------------
 * Residual of one pair, squared and clamped
 * ------------------------------------------------------------------------- */
static uint32_t residual(const mtd_affine *motion, const point *pair)
{
    int64_t ex = shift_floor(motion->m11 * pair->x + motion->m12 * pair->y + (int64_t)motion->t1 * 4096, 16) - pair->sx;
    int64_t ey = shift_floor(motion->m21 * pair->x + motion->m22 * pair->y + (int64_t)motion->t2 * 4096, 16) - pair->sy;
    int64_t cx = ex < 0 ? -ex : ex;
    int64_t cy = ey < 0 ? -ey : ey;

    if (cx > RESIDUAL_CLAMP)
        cx = RESIDUAL_CLAMP;
    if (cy > RESIDUAL_CLAMP)
        cy = RESIDUAL_CLAMP;
    return (uint32_t)(cx * cx + cy * cy);
}

/* ----------------------------------------------------------------------------
 * Least-squares refit over the inliers
 * ------------------------------------------------------------------------- */
static int refit(const mtd_affine *best, const point *points, int count, uint64_t limit, mtd_affine *result)
{
    int64_t n = 0, sum_x = 0, sum_y = 0, sum_u = 0, sum_v = 0;
    int64_t sum_xx = 0, sum_xy = 0, sum_yy = 0;
    int64_t sum_xu = 0, sum_yu = 0, sum_xv = 0, sum_yv = 0;
    wide    cxx, cxy, cyy, cxu, cyu, cxv, cyv, determinant;
    wide    matrix[4], t1, t2;

    /* moments */
    for (int i = 0; i < count; i++) {
        int64_t xs, ys, u, v;

        if (residual(best, &points[i]) >= limit)
            continue;
        xs = shift_floor(points[i].x, 4);
        ys = shift_floor(points[i].y, 4);
        u  = points[i].sx;
        v  = points[i].sy;

        n++;
        sum_x  += xs;
        sum_y  += ys;
        sum_u  += u;
        sum_v  += v;
        sum_xx += xs * xs;
        sum_xy += xs * ys;
        sum_yy += ys * ys;
        sum_xu += xs * u;
        sum_yu += ys * u;
        sum_xv += xs * v;
        sum_yv += ys * v;
    }

    cxx = (wide)n * sum_xx - (wide)sum_x * sum_x;
    cxy = (wide)n * sum_xy - (wide)sum_x * sum_y;
    cyy = (wide)n * sum_yy - (wide)sum_y * sum_y;
    cxu = (wide)n * sum_xu - (wide)sum_x * sum_u;
    cyu = (wide)n * sum_yu - (wide)sum_y * sum_u;
    cxv = (wide)n * sum_xv - (wide)sum_x * sum_v;
    cyv = (wide)n * sum_yv - (wide)sum_y * sum_v;

    /* solve */
    determinant = cxx * cyy - cxy * cxy;
    if (determinant <= 0)
        return 0;
    matrix[0] = trunc_divide((cxu * cyy - cyu * cxy) * 4096, determinant);
    matrix[1] = trunc_divide((cyu * cxx - cxu * cxy) * 4096, determinant);
    matrix[2] = trunc_divide((cxv * cyy - cyv * cxy) * 4096, determinant);
    matrix[3] = trunc_divide((cyv * cxx - cxv * cxy) * 4096, determinant);
    for (int r = 0; r < 4; r++)
        if (!in_range(matrix[r], MATRIX_MIN, MATRIX_MAX))
            return 0;

    t1 = trunc_divide(16 * (wide)sum_u - shift_floor((int64_t)matrix[0] * sum_x + (int64_t)matrix[1] * sum_y, 8), n);
    t2 = trunc_divide(16 * (wide)sum_v - shift_floor((int64_t)matrix[2] * sum_x + (int64_t)matrix[3] * sum_y, 8), n);
    if (!in_range(t1, TRANSLATION_MIN, TRANSLATION_MAX) || !in_range(t2, TRANSLATION_MIN, TRANSLATION_MAX))
        return 0;

    result->m11 = (int32_t)matrix[0];
    result->m12 = (int32_t)matrix[1];
    result->m21 = (int32_t)matrix[2];
    result->m22 = (int32_t)matrix[3];
    result->t1  = (int32_t)t1;
    result->t2  = (int32_t)t2;
    return 1;
}

/* ----------------------------------------------------------------------------
 * One frame: sample, solve, score, refit
 * ------------------------------------------------------------------------- */
int mtd_fit_budget(const mtd_variant *variant, const mtd_registers *regs)
{
    uint32_t hypotheses = regs->fit_hypotheses;
    int      budget     = hypotheses < BUDGET_MIN ? BUDGET_MIN : hypotheses > BUDGET_MAX ? BUDGET_MAX : (int)hypotheses;

    return (budget + variant->lanes - 1) / variant->lanes * variant->lanes;
}

void mtd_fit_frame(const mtd_variant *variant, const mtd_registers *regs,
                   unsigned tag, unsigned channel,
                   const mtd_pair *pairs, int count, mtd_fit *fit)
{
    uint64_t threshold = regs->fit_inlier_threshold;
    uint64_t limit     = threshold * threshold;
    int      budget    = mtd_fit_budget(variant, regs);
    uint32_t state     = mtd_sampler_seed(regs->fit_seed, tag, channel);
    point   *points    = malloc(((size_t)count + 1) * sizeof *points);

    if (!points)
        abort();
    memset(fit, 0, sizeof *fit);
    fit->pairs      = count;
    fit->best_index = -1;

    for (int i = 0; i < count; i++)
        pair_point(variant, &pairs[i], &points[i]);
    for (int i = 0; i < 8; i++)
        state = mtd_sampler_step(state);

    /* hypotheses */
    for (int h = 0; h < budget; h++) {
        int        index[3];
        mtd_affine motion;
        uint64_t   score = 0;
        int        inliers = 0;

        for (int k = 0; k < 3; k++) {
            state    = mtd_sampler_step(state);
            index[k] = mtd_sampler_index(state, count);
        }
        if (index[0] == index[1] || index[0] == index[2] || index[1] == index[2])
            continue;
        if (!solve_points(regs, &points[index[0]], &points[index[1]], &points[index[2]], &motion))
            continue;

        for (int i = 0; i < count; i++) {
            uint32_t r = residual(&motion, &points[i]);

            if (r < limit)
                inliers++;
            score += r < limit ? r : limit;
        }

        if (fit->best_index < 0 || score < fit->best_score) {
            fit->best_index = h;
            fit->best_score = (uint32_t)score;
            fit->inliers    = inliers;
            fit->motion     = motion;
        }
    }

    /* refit and validity */
    if (fit->best_index >= 0) {
        mtd_affine refined;

        if (refit(&fit->motion, points, count, limit, &refined))
            fit->motion = refined;
    }
    fit->valid = count >= (int64_t)regs->fit_pairs_min && fit->best_index >= 0
              && fit->inliers >= (int64_t)regs->fit_inliers_min;

    free(points);
}

/* ----------------------------------------------------------------------------
 * Warp envelope
 * ------------------------------------------------------------------------- */
int mtd_affine_in_envelope(const mtd_affine *motion)
{
    const int32_t entries[4] = { motion->m11, motion->m12, motion->m21, motion->m22 };

    for (int r = 0; r < 4; r++)
        if (entries[r] > ENVELOPE_MAX || entries[r] < -ENVELOPE_MAX)
            return 0;
    return 1;
}

/* ----------------------------------------------------------------------------
 * Composition, outer applied after inner
 * ------------------------------------------------------------------------- */
void mtd_affine_compose(const mtd_affine *outer, const mtd_affine *inner, mtd_affine *result)
{
    const int64_t a11 = outer->m11, a12 = outer->m12, a21 = outer->m21, a22 = outer->m22;
    const int64_t c11 = inner->m11, c12 = inner->m12, c21 = inner->m21, c22 = inner->m22;
    int64_t m11 = c11 + a11 + shift_floor(a11 * c11 + a12 * c21, 16);
    int64_t m12 = c12 + a12 + shift_floor(a11 * c12 + a12 * c22, 16);
    int64_t m21 = c21 + a21 + shift_floor(a21 * c11 + a22 * c21, 16);
    int64_t m22 = c22 + a22 + shift_floor(a21 * c12 + a22 * c22, 16);
    int64_t t1  = inner->t1 + (int64_t)outer->t1 + shift_floor(a11 * inner->t1 + a12 * inner->t2, 16);
    int64_t t2  = inner->t2 + (int64_t)outer->t2 + shift_floor(a21 * inner->t1 + a22 * inner->t2, 16);

    result->m11 = (int32_t)saturate(m11, MATRIX_MIN, MATRIX_MAX);
    result->m12 = (int32_t)saturate(m12, MATRIX_MIN, MATRIX_MAX);
    result->m21 = (int32_t)saturate(m21, MATRIX_MIN, MATRIX_MAX);
    result->m22 = (int32_t)saturate(m22, MATRIX_MIN, MATRIX_MAX);
    result->t1  = (int32_t)saturate(t1, TRANSLATION_MIN, TRANSLATION_MAX);
    result->t2  = (int32_t)saturate(t2, TRANSLATION_MIN, TRANSLATION_MAX);
}
