/* ---------------------------------------------------------------------------
 * matcher.c   9x9 block matcher with sub-pixel refinement
 * ------------------------------------------------------------------------- */
#include <stdlib.h>
#include <string.h>

#include "mtd_model.h"

#define BLOCK       9
#define SCORE_MAX   32767
#define SPAN_MAX    64

/* ----------------------------------------------------------------------------
 * Template store
 * ------------------------------------------------------------------------- */
int mtd_templates_alloc(mtd_templates *templates, const mtd_variant *variant)
{
    size_t count = (size_t)variant->tiles_x * (size_t)variant->tiles_y;

    templates->present = 0;
    templates->blocks  = calloc(count, BLOCK * BLOCK);
    templates->texture = calloc(count, sizeof *templates->texture);
    if (!templates->blocks || !templates->texture) {
        mtd_templates_free(templates);
        return -1;
    }
    return 0;
}

void mtd_templates_free(mtd_templates *templates)
{
    free(templates->blocks);
    free(templates->texture);
    templates->blocks  = NULL;
    templates->texture = NULL;
    templates->present = 0;
}

static unsigned block_texture(const uint8_t *block)
{
    unsigned sum = 0;

    for (int k = 0; k < BLOCK; k++)
        for (int j = 0; j + 1 < BLOCK; j++) {
            sum += (unsigned)abs(block[k * BLOCK + j + 1] - block[k * BLOCK + j]);
            sum += (unsigned)abs(block[(j + 1) * BLOCK + k] - block[j * BLOCK + k]);
        }
    return sum;
}

void mtd_templates_cut(mtd_templates *templates, const mtd_variant *variant, const mtd_frame *frame)
{
    const int pitch = variant->pitch;
    const int inset = variant->range + 1;

    for (int ty = 0; ty < variant->tiles_y; ty++)
        for (int tx = 0; tx < variant->tiles_x; tx++) {
            int      tile  = ty * variant->tiles_x + tx;
            int      left  = variant->origin_x + tx * pitch + inset;
            int      top   = variant->origin_y + ty * pitch + inset;
            uint8_t *block = templates->blocks + (size_t)tile * BLOCK * BLOCK;

            for (int k = 0; k < BLOCK; k++)
                memcpy(block + k * BLOCK, frame->pixels + (size_t)(top + k) * frame->width + left, BLOCK);
            templates->texture[tile] = (uint16_t)block_texture(block);
        }
    templates->present = 1;
}

/* ----------------------------------------------------------------------------
 * Candidate scores of one tile, indexed [wy][wx]
 * ------------------------------------------------------------------------- */
static void tile_scores(const mtd_frame *frame, int left, int top, int span,
                        const uint8_t *block, uint16_t scores[][SPAN_MAX])
{
    for (int wy = 0; wy < span; wy++) {
        uint16_t *row_scores = scores[wy];

        memset(row_scores, 0, sizeof scores[0]);
        for (int k = 0; k < BLOCK; k++) {
            const uint8_t *row = frame->pixels + (size_t)(top + wy + k) * frame->width + left;

            for (int j = 0; j < BLOCK; j++) {
                int value = block[k * BLOCK + j];

                for (int wx = 0; wx < span; wx++)
                    row_scores[wx] = (uint16_t)(row_scores[wx] + abs(row[wx + j] - value));
            }
        }
    }
}

/* ----------------------------------------------------------------------------
 * Parabolic refinement in 1/16 pixel
 * ------------------------------------------------------------------------- */
static int subpixel(int before, int best, int after)
{
    int difference = before - after;
    int curvature  = before + after - 2 * best;
    int magnitude;

    if (curvature == 0)
        return 0;
    magnitude = (16 * abs(difference) + curvature) / (2 * curvature);
    return difference < 0 ? -magnitude : magnitude;
}

static int near(int ax, int ay, int bx, int by)
{
    return abs(ax - bx) <= 1 && abs(ay - by) <= 1;
}

/* ----------------------------------------------------------------------------
 * Match one frame against the previous templates
 * ------------------------------------------------------------------------- */
int mtd_match(const mtd_variant *variant, const mtd_registers *regs,
              const mtd_templates *previous, const mtd_frame *frame, mtd_pair *pairs)
{
    uint16_t  scores[SPAN_MAX][SPAN_MAX];
    const int range = variant->range;
    const int span  = 2 * range + 3;
    int count = 0;

    if (span > SPAN_MAX)
        abort();
    if (!previous->present)
        return 0;

    for (int ty = 0; ty < variant->tiles_y; ty++)
        for (int tx = 0; tx < variant->tiles_x; tx++) {
            int tile = ty * variant->tiles_x + tx;
            int left = variant->origin_x + tx * variant->pitch;
            int top  = variant->origin_y + ty * variant->pitch;
            int best = SCORE_MAX, second = SCORE_MAX;
            int score_left = SCORE_MAX, score_right = SCORE_MAX;
            int score_up = SCORE_MAX, score_down = SCORE_MAX;
            int bx = 0, by = 0;

            tile_scores(frame, left, top, span, previous->blocks + (size_t)tile * BLOCK * BLOCK, scores);

            /* best tracker, in candidate raster order */
            for (int wy = 0; wy < span; wy++)
                for (int wx = 0; wx < span; wx++) {
                    int score = scores[wy][wx];

                    if (score < best) {
                        if (best != SCORE_MAX && !near(wx, wy, bx, by) && best < second)
                            second = best;
                        best        = score;
                        bx          = wx;
                        by          = wy;
                        score_left  = wx > 0 ? scores[wy][wx - 1] : SCORE_MAX;
                        score_up    = wy > 0 ? scores[wy - 1][wx] : SCORE_MAX;
                        score_right = SCORE_MAX;
                        score_down  = SCORE_MAX;
                    } else {
                        if (!near(wx, wy, bx, by) && score < second)
                            second = score;
                        if (wx == bx + 1 && wy == by)
                            score_right = score;
                        if (wx == bx && wy == by + 1)
                            score_down = score;
                    }
                }

            /* validity */
            if (previous->texture[tile] < regs->texture_min)
                continue;
            if (!(16u * (uint32_t)best < regs->uniqueness * (uint32_t)second))
                continue;
            if (bx < 1 || bx > 2 * range + 1 || by < 1 || by > 2 * range + 1)
                continue;

            pairs[count].tx = tx;
            pairs[count].ty = ty;
            pairs[count].dx = 16 * (bx - range - 1) + subpixel(score_left, best, score_right);
            pairs[count].dy = 16 * (by - range - 1) + subpixel(score_up, best, score_down);
            count++;
        }

    return count;
}
