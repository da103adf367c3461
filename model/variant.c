/* ---------------------------------------------------------------------------
 * variant.c   variant geometry and core register defaults
 * ------------------------------------------------------------------------- */
#include <ctype.h>
#include <errno.h>
#include <stddef.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "mtd_model.h"

/* ----------------------------------------------------------------------------
 * Variant geometry
 * ------------------------------------------------------------------------- */
int mtd_variant_init(mtd_variant *variant, char name)
{
    memset(variant, 0, sizeof *variant);
    variant->name = name;

    switch (name) {
    case 'A':
        variant->channels      = 1;
        variant->width         = 1920;
        variant->height        = 1080;
        variant->range         = 16;
        variant->lanes         = 8;
        variant->label_entries = 512;
        break;
    case 'B':
        variant->channels      = 2;
        variant->width         = 1280;
        variant->height        = 720;
        variant->range         = 12;
        variant->lanes         = 3;
        variant->label_entries = 384;
        break;
    case 'W':
        variant->channels      = 2;
        variant->width         = 1280;
        variant->height        = 720;
        variant->range         = 13;
        variant->lanes         = 3;
        variant->label_entries = 384;
        break;
    case 'S':
        variant->channels      = 1;
        variant->width         = 320;
        variant->height        = 180;
        variant->range         = 16;
        variant->lanes         = 8;
        variant->label_entries = 512;
        break;
    case 'T':
        variant->channels      = 2;
        variant->width         = 256;
        variant->height        = 144;
        variant->range         = 12;
        variant->lanes         = 3;
        variant->label_entries = 384;
        break;
    default:
        return -1;
    }

    variant->pitch    = 2 * variant->range + 11;
    variant->tiles_x  = variant->width / variant->pitch;
    variant->tiles_y  = variant->height / variant->pitch;
    variant->origin_x = (variant->width - variant->tiles_x * variant->pitch) / 2;
    variant->origin_y = (variant->height - variant->tiles_y * variant->pitch) / 2;
    return 0;
}

/* ----------------------------------------------------------------------------
 * Register table, with the write rules of the register map
 * ------------------------------------------------------------------------- */
enum { FIELD_BITS, FIELD_CLAMP, FIELD_WINDOW };

typedef struct {
    const char *name;
    size_t      offset;
    uint32_t    reset;
    int         rule;
    uint32_t    low;           /* lower bound of a clamp */
    uint32_t    high;          /* mask, or upper bound of a clamp */
} register_entry;

#define FIELD(name) #name, offsetof(mtd_registers, name)

static const register_entry register_table[] = {
    { FIELD(texture_min),          800,        FIELD_BITS,   0,    0xFFFF     },
    { FIELD(uniqueness),           13,         FIELD_CLAMP,  0,    16         },
    { FIELD(fit_seed),             0x5EED1234, FIELD_BITS,   0,    0xFFFFFFFF },
    { FIELD(fit_hypotheses),       1024,       FIELD_CLAMP,  1024, 4096       },
    { FIELD(fit_area_min),         40,         FIELD_BITS,   0,    0xFFFF     },
    { FIELD(fit_inlier_threshold), 16,         FIELD_BITS,   0,    0xFF       },
    { FIELD(fit_pairs_min),        16,         FIELD_BITS,   0,    0x7FF      },
    { FIELD(fit_inliers_min),      12,         FIELD_BITS,   0,    0x7FF      },
    { FIELD(seg_distance),         3,          FIELD_CLAMP,  1,    4          },
    { FIELD(seg_threshold),        18,         FIELD_BITS,   0,    0xFF       },
    { FIELD(median_window),        3,          FIELD_WINDOW, 0,    7          },
    { FIELD(median_votes),         5,          FIELD_CLAMP,  1,    49         },
    { FIELD(dilate_window),        11,         FIELD_WINDOW, 0,    11         },
    { FIELD(seg_box_min),          10,         FIELD_BITS,   0,    0x7FF      },
};

#define REGISTER_COUNT (sizeof register_table / sizeof register_table[0])

static uint32_t *register_field(mtd_registers *regs, const register_entry *entry)
{
    return (uint32_t *)((char *)regs + entry->offset);
}

void mtd_registers_default(mtd_registers *regs)
{
    memset(regs, 0, sizeof *regs);
    for (size_t i = 0; i < REGISTER_COUNT; i++)
        *register_field(regs, &register_table[i]) = register_table[i].reset;
}

/* ----------------------------------------------------------------------------
 * Set by name, as a register write would
 * ------------------------------------------------------------------------- */
static int parse_value(const char *text, uint32_t *value)
{
    unsigned long long parsed;
    char *end;
    int   base = 10;

    if (text[0] == '0' && (text[1] == 'x' || text[1] == 'X'))
        base = 16;
    if (!isxdigit((unsigned char)text[base == 16 ? 2 : 0]))
        return -1;

    errno  = 0;
    parsed = strtoull(text, &end, base);
    if (errno || *end != '\0' || parsed > 0xFFFFFFFFull)
        return -1;
    *value = (uint32_t)parsed;
    return 0;
}

static uint32_t written_value(const register_entry *entry, uint32_t value)
{
    switch (entry->rule) {
    case FIELD_CLAMP:
        return value < entry->low ? entry->low : value > entry->high ? entry->high : value;
    case FIELD_WINDOW:
        for (uint32_t window = 3; window < entry->high; window += 2)
            if (value <= window)
                return window;
        return entry->high;
    default:
        return value & entry->high;
    }
}

const char *mtd_registers_set(mtd_registers *regs, const char *name, const char *value)
{
    const register_entry *entry = NULL;
    uint32_t parsed;

    for (size_t i = 0; i < REGISTER_COUNT; i++)
        if (strcmp(register_table[i].name, name) == 0)
            entry = &register_table[i];
    if (!entry)
        return "unknown register";
    if (parse_value(value, &parsed))
        return "value is not a decimal or 0x hexadecimal 32-bit number";

    *register_field(regs, entry) = written_value(entry, parsed);
    return NULL;
}

/* ----------------------------------------------------------------------------
 * Register file
 * ------------------------------------------------------------------------- */
int mtd_registers_load(mtd_registers *regs, const char *path)
{
    FILE *file = fopen(path, "r");
    char  line[512];
    int   number = 0;
    int   status = 0;

    if (!file) {
        fprintf(stderr, "%s: cannot open\n", path);
        return -1;
    }

    while (fgets(line, sizeof line, file)) {
        char name[128], value[128], extra[2];
        char *comment = strchr(line, '#');
        int   fields;

        number++;
        if (comment)
            *comment = '\0';
        fields = sscanf(line, "%127s %127s %1s", name, value, extra);
        if (fields <= 0)
            continue;
        if (fields != 2) {
            fprintf(stderr, "%s:%d: expected \"name value\"\n", path, number);
            status = -1;
            continue;
        }

        const char *reason = mtd_registers_set(regs, name, value);
        if (reason) {
            fprintf(stderr, "%s:%d: %s: %s\n", path, number, name, reason);
            status = -1;
        }
    }

    fclose(file);
    return status;
}
