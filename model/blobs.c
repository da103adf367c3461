/* ---------------------------------------------------------------------------
 * blobs.c   one-pass run labelling with label recycling
 * ------------------------------------------------------------------------- */
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>

#include "segmenter.h"

typedef struct {
    int start;
    int end;
    int label;                 /* -1 when the run found no free label */
} run;

typedef struct {
    int       entries;
    int      *parent;
    mtd_box  *box;
    uint8_t  *used;
    uint64_t *free_bits;       /* bit set = label free */
    int       free_words;
} label_table;

/* ----------------------------------------------------------------------------
 * Label table
 * ------------------------------------------------------------------------- */
static void *allocate(size_t count, size_t size)
{
    void *memory = calloc(count ? count : 1, size);

    if (!memory) {
        fprintf(stderr, "blobs: out of memory\n");
        abort();
    }
    return memory;
}

static void table_init(label_table *table, int entries)
{
    table->entries    = entries;
    table->parent     = allocate((size_t)entries, sizeof(int));
    table->box        = allocate((size_t)entries, sizeof(mtd_box));
    table->used       = allocate((size_t)entries, 1);
    table->free_words = (entries + 63) / 64;
    table->free_bits  = allocate((size_t)table->free_words, sizeof(uint64_t));

    for (int label = 0; label < entries; label++)
        table->free_bits[label / 64] |= (uint64_t)1 << (label % 64);
}

static void table_free(label_table *table)
{
    free(table->parent);
    free(table->box);
    free(table->used);
    free(table->free_bits);
}

static int table_take(label_table *table)
{
    for (int word = 0; word < table->free_words; word++) {
        uint64_t bits = table->free_bits[word];

        if (bits) {
            int label = word * 64 + __builtin_ctzll(bits);

            table->free_bits[word] &= bits - 1;
            table->used[label] = 1;
            return label;
        }
    }
    return -1;
}

static void table_release(label_table *table, int label)
{
    table->used[label] = 0;
    table->free_bits[label / 64] |= (uint64_t)1 << (label % 64);
}

static int table_root(const label_table *table, int label)
{
    while (table->parent[label] != label)
        label = table->parent[label];
    return label;
}

static void box_join(mtd_box *into, const mtd_box *from)
{
    if (from->x0 < into->x0) into->x0 = from->x0;
    if (from->y0 < into->y0) into->y0 = from->y0;
    if (from->x1 > into->x1) into->x1 = from->x1;
    if (from->y1 > into->y1) into->y1 = from->y1;
}

/* ----------------------------------------------------------------------------
 * Runs of one row
 * ------------------------------------------------------------------------- */
static int row_runs(const uint8_t *row, int width, run *runs)
{
    int count = 0;
    int x     = 0;

    while (x < width) {
        if (!row[x]) {
            x++;
            continue;
        }
        runs[count].start = x;
        while (x < width && row[x])
            x++;
        runs[count].end   = x - 1;
        runs[count].label = -1;
        count++;
    }
    return count;
}

/* ----------------------------------------------------------------------------
 * Labelling pass
 * ------------------------------------------------------------------------- */
int mtd_blobs_label(const uint8_t *mask, int width, int height,
                    int label_entries, mtd_blob_emit emit, void *context)
{
    label_table table;
    int         overflow    = 0;
    int         above_count = 0;
    run        *above;
    run        *current;

    if (label_entries < 1 || width < 1 || height < 1) {
        fprintf(stderr, "blobs: bad geometry %d x %d with %d labels\n",
                width, height, label_entries);
        abort();
    }
    above   = allocate((size_t)width / 2 + 1, sizeof(run));
    current = allocate((size_t)width / 2 + 1, sizeof(run));
    table_init(&table, label_entries);

    for (int y = 0; y < height; y++) {
        int count = row_runs(mask + (size_t)y * width, width, current);
        int first = 0;

        /* connect runs to the row above */
        for (int i = 0; i < count; i++) {
            run     *item = &current[i];
            mtd_box  span = { item->start, y, item->end, y };
            int      root = -1;

            while (first < above_count && above[first].end < item->start - 1)
                first++;

            for (int k = first; k < above_count && above[k].start <= item->end + 1; k++) {
                int other;

                if (above[k].label < 0)
                    continue;
                other = table_root(&table, above[k].label);
                if (root < 0) {
                    root = other;
                } else if (other != root) {
                    int low  = other < root ? other : root;
                    int high = other < root ? root : other;

                    table.parent[high] = low;
                    box_join(&table.box[low], &table.box[high]);
                    root = low;
                }
            }

            if (root >= 0) {
                box_join(&table.box[root], &span);
                item->label = root;
                continue;
            }

            root = table_take(&table);
            if (root < 0) {
                overflow = 1;
                continue;
            }
            table.parent[root] = root;
            table.box[root]    = span;
            item->label        = root;
        }

        /* end of row */
        for (int i = 0; i < count; i++)
            if (current[i].label >= 0)
                current[i].label = table_root(&table, current[i].label);

        for (int label = 0; label < label_entries; label++) {
            if (!table.used[label])
                continue;
            if (table.parent[label] != label) {
                table_release(&table, label);
            } else if (table.box[label].y1 < y) {
                emit(context, &table.box[label]);
                table_release(&table, label);
            }
        }

        {
            run *swap = above;

            above       = current;
            current     = swap;
            above_count = count;
        }
    }

    /* after the last row */
    for (int label = 0; label < label_entries; label++)
        if (table.used[label] && table.parent[label] == label)
            emit(context, &table.box[label]);

    table_free(&table);
    free(above);
    free(current);
    return overflow;
}
