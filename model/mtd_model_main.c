/* ---------------------------------------------------------------------------
 * mtd_model_main.c   command line of the bit-exact model
 * ------------------------------------------------------------------------- */
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "mtd_model.h"
#include "pgm.h"

#define CHANNEL_MAX 2
#define LIST_LINE_MAX    4096

static void usage(void)
{
    fprintf(stderr,
            "usage: mtd_model -v A|B|W|S|T -l LIST -o TRACE [-r REGFILE]\n"
            "  LIST lines:  frame <channel> <path.pgm> <good 0|1>\n"
            "               reg <channel> <name> <value>\n"
            "  Relative frame paths are taken from the directory of LIST.\n"
            "  The frame of a bad frame (good 0) is not read.\n"
            "  TRACE '-' writes to standard output.\n");
}

/* ----------------------------------------------------------------------------
 * Frame path relative to the list
 * ------------------------------------------------------------------------- */
static void resolve_path(char *result, size_t size, const char *list_path, const char *path)
{
    const char *slash = strrchr(list_path, '/');

    if (path[0] == '/' || !slash)
        snprintf(result, size, "%s", path);
    else
        snprintf(result, size, "%.*s/%s", (int)(slash - list_path), list_path, path);
}

static int parse_channel(const char *text, const mtd_variant *variant, unsigned *channel)
{
    char *end;
    long  value = strtol(text, &end, 10);

    if (*end != '\0' || end == text || value < 0 || value >= variant->channels)
        return -1;
    *channel = (unsigned)value;
    return 0;
}

int main(int argc, char **argv)
{
    const char   *variant_name = NULL, *list_path = NULL, *trace_path = NULL, *register_path = NULL;
    mtd_variant   variant;
    mtd_registers regs[CHANNEL_MAX];
    mtd_channel  *channels[CHANNEL_MAX] = { NULL, NULL };
    FILE         *list, *trace;
    char          line[LIST_LINE_MAX];
    int           number = 0, status = 0;

    /* arguments */
    for (int i = 1; i < argc; i++) {
        const char **target = NULL;

        if (strcmp(argv[i], "-v") == 0)
            target = &variant_name;
        else if (strcmp(argv[i], "-l") == 0)
            target = &list_path;
        else if (strcmp(argv[i], "-o") == 0)
            target = &trace_path;
        else if (strcmp(argv[i], "-r") == 0)
            target = &register_path;
        if (!target || i + 1 >= argc) {
            usage();
            return 2;
        }
        *target = argv[++i];
    }
    if (!variant_name || !list_path || !trace_path || strlen(variant_name) != 1
        || mtd_variant_init(&variant, variant_name[0])) {
        usage();
        return 2;
    }

    /* registers and channels */
    for (int ch = 0; ch < variant.channels; ch++) {
        mtd_registers_default(&regs[ch]);
        if (register_path && mtd_registers_load(&regs[ch], register_path))
            return 1;
        channels[ch] = mtd_channel_create(&variant, (unsigned)ch);
        if (!channels[ch]) {
            fprintf(stderr, "mtd_model: out of memory\n");
            return 1;
        }
    }

    list = fopen(list_path, "r");
    if (!list) {
        fprintf(stderr, "%s: cannot open\n", list_path);
        return 1;
    }
    trace = strcmp(trace_path, "-") == 0 ? stdout : fopen(trace_path, "w");
    if (!trace) {
        fprintf(stderr, "%s: cannot create\n", trace_path);
        return 1;
    }

    /* list */
    while (status == 0 && fgets(line, sizeof line, list)) {
        char     *comment = strchr(line, '#');
        char     *word[5];
        int       words = 0;
        unsigned  channel;

        number++;
        if (!strchr(line, '\n') && !feof(list)) {
            fprintf(stderr, "%s:%d: line too long\n", list_path, number);
            status = 1;
            break;
        }
        if (comment)
            *comment = '\0';
        for (char *token = strtok(line, " \t\r\n"); token; token = strtok(NULL, " \t\r\n")) {
            if (words == 5) {
                words = 6;
                break;
            }
            word[words++] = token;
        }
        if (words == 0)
            continue;

        if (strcmp(word[0], "frame") == 0 && words == 4) {
            mtd_frame frame = { 0, 0, NULL };
            char      path[LIST_LINE_MAX + 256];
            int       good;

            if (parse_channel(word[1], &variant, &channel)
                || (strcmp(word[3], "0") != 0 && strcmp(word[3], "1") != 0)) {
                fprintf(stderr, "%s:%d: channel must be below %d and good 0 or 1\n", list_path,
                        number, variant.channels);
                status = 1;
                break;
            }
            good = word[3][0] == '1';

            if (good) {
                resolve_path(path, sizeof path, list_path, word[2]);
                if (pgm_read(path, &frame)) {
                    status = 1;
                    break;
                }
                if (frame.width != variant.width || frame.height != variant.height) {
                    fprintf(stderr, "%s:%d: %s is %d x %d, variant %c needs %d x %d\n", list_path,
                            number, path, frame.width, frame.height, variant.name,
                            variant.width, variant.height);
                    pgm_free(&frame);
                    status = 1;
                    break;
                }
            }
            mtd_channel_frame(channels[channel], &regs[channel], &frame, good, trace);
            pgm_free(&frame);
        } else if (strcmp(word[0], "reg") == 0 && words == 4) {
            const char *reason;

            if (parse_channel(word[1], &variant, &channel)) {
                fprintf(stderr, "%s:%d: channel must be below %d\n", list_path, number, variant.channels);
                status = 1;
                break;
            }
            reason = mtd_registers_set(&regs[channel], word[2], word[3]);
            if (reason) {
                fprintf(stderr, "%s:%d: %s: %s\n", list_path, number, word[2], reason);
                status = 1;
            }
        } else {
            fprintf(stderr, "%s:%d: expected \"frame <channel> <path> <good>\" or \"reg <channel> <name> <value>\"\n",
                    list_path, number);
            status = 1;
        }
    }

    /* close */
    if (ferror(list)) {
        fprintf(stderr, "%s: read error\n", list_path);
        status = 1;
    }
    fclose(list);
    if (trace != stdout ? fclose(trace) != 0 : fflush(trace) != 0) {
        fprintf(stderr, "%s: write error\n", trace_path);
        status = 1;
    }
    for (int ch = 0; ch < variant.channels; ch++)
        mtd_channel_free(channels[ch]);
    return status;
}
