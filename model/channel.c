/* ---------------------------------------------------------------------------
 * channel.c   per-channel frame sequencing and trace records
 * ------------------------------------------------------------------------- */
#include <stdlib.h>
#include <string.h>

#include "mtd_model.h"

#define HISTORY_DEPTH  8
#define SLOT_COUNT     16
#define TAG_MASK       0xFFFFu

struct mtd_channel {
    mtd_variant   variant;
    unsigned      channel;
    unsigned      next_tag;
    int           guard_valid;                /* a good frame is stored */
    unsigned      guard_tag;                  /* tag of the newest good frame */
    mtd_templates templates;
    mtd_pair     *pairs;
    mtd_affine    history[HISTORY_DEPTH];   /* [0] is the newest valid fit */
    int           chain;                    /* c_i, held at HISTORY_DEPTH */
    uint8_t      *slots[SLOT_COUNT];
    long          slot_tag[SLOT_COUNT];
};

/* ----------------------------------------------------------------------------
 * Life cycle
 * ------------------------------------------------------------------------- */
mtd_channel *mtd_channel_create(const mtd_variant *variant, unsigned channel)
{
    mtd_channel *state = calloc(1, sizeof *state);
    size_t frame_size  = (size_t)variant->width * (size_t)variant->height;

    if (!state)
        return NULL;
    state->variant = *variant;
    state->channel = channel;
    state->pairs   = calloc((size_t)variant->tiles_x * (size_t)variant->tiles_y, sizeof *state->pairs);
    if (!state->pairs || mtd_templates_alloc(&state->templates, variant)) {
        mtd_channel_free(state);
        return NULL;
    }
    for (int i = 0; i < SLOT_COUNT; i++) {
        state->slots[i] = malloc(frame_size);
        if (!state->slots[i]) {
            mtd_channel_free(state);
            return NULL;
        }
    }

    mtd_channel_reset(state);
    return state;
}

void mtd_channel_free(mtd_channel *state)
{
    if (!state)
        return;
    for (int i = 0; i < SLOT_COUNT; i++)
        free(state->slots[i]);
    mtd_templates_free(&state->templates);
    free(state->pairs);
    free(state);
}

void mtd_channel_reset(mtd_channel *state)
{
    state->next_tag           = 0;
    state->guard_valid        = 0;
    state->guard_tag          = 0;
    state->templates.present  = 0;
    state->chain              = 0;
    for (int i = 0; i < SLOT_COUNT; i++)
        state->slot_tag[i] = -1;
}

/* ----------------------------------------------------------------------------
 * Stored references
 * ------------------------------------------------------------------------- */
static const uint8_t *reference(const mtd_channel *state, unsigned tag, int distance)
{
    unsigned wanted = (tag - (unsigned)distance) & TAG_MASK;
    int      slot   = (int)(wanted % SLOT_COUNT);

    /* The chain rule guarantees the reference was a good frame; a miss here
     * is a model fault, not an input error. */
    if (state->slot_tag[slot] != (long)wanted) {
        fprintf(stderr, "mtd_model: channel %u tag %u: reference %u not stored\n",
                state->channel, tag, wanted);
        abort();
    }
    return state->slots[slot];
}

static void print_affine(FILE *trace, const mtd_affine *motion)
{
    fprintf(trace, " %d %d %d %d %d %d", (int)motion->m11, (int)motion->m12,
            (int)motion->m21, (int)motion->m22, (int)motion->t1, (int)motion->t2);
}

/* ----------------------------------------------------------------------------
 * One frame
 * ------------------------------------------------------------------------- */
unsigned mtd_channel_frame(mtd_channel *state, const mtd_registers *regs,
                           const mtd_frame *frame, int good, FILE *trace)
{
    const mtd_variant *variant = &state->variant;
    const unsigned     channel = state->channel;
    unsigned           tag     = state->next_tag;
    mtd_fit  fit;
    mtd_list list;
    int      count = 0;
    int      distance;

    /* the slot of the newest good frame may be on video out */
    if (state->guard_valid && tag % SLOT_COUNT == state->guard_tag % SLOT_COUNT)
        tag = (tag + 1) & TAG_MASK;
    state->next_tag = (tag + 1) & TAG_MASK;
    if (good) {
        state->guard_valid = 1;
        state->guard_tag   = tag;
    }
    if (trace)
        fprintf(trace, "frame %u %u %d\n", channel, tag, good ? 1 : 0);

    /* bad frame breaks the chain */
    if (!good) {
        state->templates.present = 0;
        state->chain             = 0;
        return tag;
    }
    if (frame->width != variant->width || frame->height != variant->height) {
        fprintf(stderr, "mtd_model: channel %u tag %u: frame is %d x %d, variant needs %d x %d\n",
                channel, tag, frame->width, frame->height, variant->width, variant->height);
        abort();
    }

    /* pairs and fit */
    memset(&fit, 0, sizeof fit);
    fit.best_index = -1;
    if (state->templates.present) {
        count = mtd_match(variant, regs, &state->templates, frame, state->pairs);
        for (int i = 0; i < count && trace; i++)
            fprintf(trace, "pair %u %u %d %d %d %d\n", channel, tag, state->pairs[i].tx,
                    state->pairs[i].ty, state->pairs[i].dx, state->pairs[i].dy);
        mtd_fit_frame(variant, regs, tag, channel, state->pairs, count, &fit);
    }
    if (trace) {
        fprintf(trace, "fit %u %u %d %d %d %d %u", channel, tag, fit.valid, fit.pairs,
                fit.inliers, fit.best_index, (unsigned)fit.best_score);
        print_affine(trace, &fit.motion);
        fputc('\n', trace);
    }

    /* templates and references for the next frames */
    mtd_templates_cut(&state->templates, variant, frame);
    memcpy(state->slots[tag % SLOT_COUNT], frame->pixels, (size_t)variant->width * (size_t)variant->height);
    state->slot_tag[tag % SLOT_COUNT] = (long)tag;

    /* motion history */
    if (fit.valid) {
        memmove(&state->history[1], &state->history[0], (HISTORY_DEPTH - 1) * sizeof state->history[0]);
        state->history[0] = fit.motion;
        if (state->chain < HISTORY_DEPTH)
            state->chain++;
    } else {
        state->chain = 0;
    }

    distance = state->chain / 2;
    if (distance > (int)regs->seg_distance)
        distance = (int)regs->seg_distance;

    /* composition and segmentation */
    memset(&list, 0, sizeof list);
    if (distance > 0) {
        mtd_affine composed = state->history[0];
        mtd_affine near_map = composed, far_map;
        mtd_frame  near_frame = { variant->width, variant->height, NULL };
        mtd_frame  far_frame  = { variant->width, variant->height, NULL };

        for (int n = 1; n < 2 * distance; n++) {
            mtd_affine_compose(&state->history[n], &composed, &composed);
            if (n == distance - 1)
                near_map = composed;
        }
        far_map = composed;

        if (trace) {
            fprintf(trace, "map %u %u %d", channel, tag, distance);
            print_affine(trace, &near_map);
            print_affine(trace, &far_map);
            fputc('\n', trace);
        }

        if (!mtd_affine_in_envelope(&near_map) || !mtd_affine_in_envelope(&far_map)) {
            list.flags = MTD_FLAG_OUT_OF_ENVELOPE;
        } else {

            near_frame.pixels = (uint8_t *)reference(state, tag, distance);
            far_frame.pixels  = (uint8_t *)reference(state, tag, 2 * distance);
            mtd_segment(variant, regs, frame, &near_frame, &near_map, &far_frame, &far_map, &list);
            if (list.count < 0 || list.count > MTD_LIST_MAX) {
                fprintf(stderr, "mtd_model: channel %u tag %u: segmenter returned %d boxes\n",
                        channel, tag, list.count);
                abort();
            }
            list.flags = (list.flags & (MTD_FLAG_TRUNCATED | MTD_FLAG_TABLE_OVERFLOW)) | MTD_FLAG_SEGMENTED;
        }
    }
    if (fit.valid)
        list.flags |= MTD_FLAG_FIT_VALID;
    list.distance = distance;

    /* list */
    if (trace) {
        fprintf(trace, "list %u %u %d %d %d %d\n", channel, tag, list.flags, list.distance,
                list.count, list.total);
        for (int i = 0; i < list.count; i++)
            fprintf(trace, "box %u %u %d %d %d %d\n", channel, tag, list.boxes[i].x0,
                    list.boxes[i].y0, list.boxes[i].x1, list.boxes[i].y1);
    }
    return tag;
}
