/* ---------------------------------------------------------------------------
 * gen_sequence.c   synthetic aerial sequence generator
 * ------------------------------------------------------------------------- */
#define _XOPEN_SOURCE 700

#include <errno.h>
#include <limits.h>
#include <math.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/stat.h>

#define MAX_MOVERS     32
#define MAX_LOWTEX     16
#define MAX_BAD        16
#define MAX_FRAMES     1000
#define MAX_LINES      64
#define OCTAVES        6
#define SUPERSAMPLE    4

static const double PI = 3.14159265358979323846;

/* ---------------------------------------------------------------------------
 * Sequence description
 * ------------------------------------------------------------------------- */
typedef struct {
    double size;
    int    textured;
    double contrast;
    double x, y;
    double vx, vy;
} mover_spec;

typedef struct {
    double x0, y0, x1, y1;
    double fraction;
} lowtex_spec;

typedef struct {
    char        variant;
    int         width;
    int         height;
    int         channel;
    int         frames;
    uint64_t    seed;

    double      pan[2];
    double      pan_end[2];
    double      rotate;
    double      rotate_end;
    double      zoom;
    double      zoom_end;

    double      brightness;
    double      texture;
    double      mover_texture;
    int         fields;
    int         roads;
    double      noise;

    int         mover_count;
    mover_spec  movers[MAX_MOVERS];
    int         lowtex_count;
    lowtex_spec lowtex[MAX_LOWTEX];
    int         bad_count;
    int         bad[MAX_BAD];
} sequence;

typedef struct {
    double a[2][2];
    double c[2];
} pose;

typedef struct {
    double nx, ny, offset;
    double amplitude;
    double half_width;
} ground_line;

/* ---------------------------------------------------------------------------
 * Deterministic random numbers
 * ------------------------------------------------------------------------- */
static uint64_t mix64(uint64_t z)
{
    z += 0x9E3779B97F4A7C15ull;
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

static double unit_random(uint64_t *state)
{
    *state = mix64(*state);
    return (double)(*state >> 11) * (1.0 / 9007199254740992.0);
}

static double gaussian_random(uint64_t *state)
{
    double u1 = unit_random(state);
    double u2 = unit_random(state);

    if (u1 < 1e-300)
        u1 = 1e-300;
    return sqrt(-2.0 * log(u1)) * cos(2.0 * PI * u2);
}

static double lattice_value(uint64_t key, int64_t ix, int64_t iy)
{
    uint64_t h = mix64(key ^ mix64((uint64_t)ix * 0x8CB92BA72F3D8DD7ull ^ (uint64_t)iy * 0xD6E8FEB86659FD93ull));

    return (double)(h >> 11) * (2.0 / 9007199254740992.0) - 1.0;
}

static double fade(double t)
{
    return t * t * t * (t * (t * 6.0 - 15.0) + 10.0);
}

static double value_noise(uint64_t key, double x, double y)
{
    double  fx = floor(x);
    double  fy = floor(y);
    int64_t ix = (int64_t)fx;
    int64_t iy = (int64_t)fy;
    double  u  = fade(x - fx);
    double  v  = fade(y - fy);
    double  top    = lattice_value(key, ix, iy)     * (1.0 - u) + lattice_value(key, ix + 1, iy)     * u;
    double  bottom = lattice_value(key, ix, iy + 1) * (1.0 - u) + lattice_value(key, ix + 1, iy + 1) * u;

    return top * (1.0 - v) + bottom * v;
}

/* ---------------------------------------------------------------------------
 * Sequence file
 * ------------------------------------------------------------------------- */
static void fail(const char *format, const char *path, int line, const char *text)
{
    if (line > 0)
        fprintf(stderr, "gen_sequence: %s:%d: ", path, line);
    else
        fprintf(stderr, "gen_sequence: %s: ", path);
    fprintf(stderr, format, text);
    fputc('\n', stderr);
    exit(1);
}

static double parse_number(const char *text, const char *path, int line)
{
    char  *end;
    double value;

    errno = 0;
    value = strtod(text, &end);
    if (errno != 0 || end == text || *end != '\0' || !isfinite(value))
        fail("not a number: '%s'", path, line, text);
    return value;
}

static int parse_integer(const char *text, const char *path, int line)
{
    double value = parse_number(text, path, line);

    if (value != floor(value) || fabs(value) > 1e9)
        fail("not an integer: '%s'", path, line, text);
    return (int)value;
}

static void set_defaults(sequence *seq)
{
    memset(seq, 0, sizeof *seq);
    seq->brightness    = 110.0;
    seq->texture       = 22.0;
    seq->mover_texture = 20.0;
    seq->fields        = 6;
    seq->roads         = 3;
    seq->noise         = 1.0;
    seq->pan_end[0]    = NAN;
    seq->rotate_end    = NAN;
    seq->zoom_end      = NAN;
}

static void read_sequence(sequence *seq, const char *path)
{
    FILE *file = fopen(path, "r");
    char  text[1024];
    int   line = 0;
    int   seen_seed = 0;

    if (!file)
        fail("cannot open: %s", path, 0, strerror(errno));

    set_defaults(seq);

    while (fgets(text, sizeof text, file)) {
        char *field[12];
        int   count = 0;
        char *hash;
        char *token;

        line++;
        if (!strchr(text, '\n') && !feof(file))
            fail("line too long%s", path, line, "");
        hash = strchr(text, '#');
        if (hash)
            *hash = '\0';
        for (token = strtok(text, " \t\r\n"); token; token = strtok(NULL, " \t\r\n")) {
            if (count == 12)
                fail("too many values%s", path, line, "");
            field[count++] = token;
        }
        if (count == 0)
            continue;

#define EXPECT(n) do { if (count != (n) + 1) fail("'%s' takes " #n " value(s)", path, line, field[0]); } while (0)

        if (!strcmp(field[0], "variant")) {
            EXPECT(1);
            if (strlen(field[1]) != 1 || !strchr("ABW", field[1][0]))
                fail("variant must be A, B or W, not '%s'", path, line, field[1]);
            seq->variant = field[1][0];
        } else if (!strcmp(field[0], "channel")) {
            EXPECT(1);
            seq->channel = parse_integer(field[1], path, line);
        } else if (!strcmp(field[0], "frames")) {
            EXPECT(1);
            seq->frames = parse_integer(field[1], path, line);
        } else if (!strcmp(field[0], "seed")) {
            EXPECT(1);
            char *end;
            errno = 0;
            unsigned long long value = strtoull(field[1], &end, 10);
            if (errno != 0 || *end != '\0' || field[1][0] == '-')
                fail("bad seed '%s'", path, line, field[1]);
            seq->seed = value;
            seen_seed = 1;
        } else if (!strcmp(field[0], "pan")) {
            EXPECT(2);
            seq->pan[0] = parse_number(field[1], path, line);
            seq->pan[1] = parse_number(field[2], path, line);
        } else if (!strcmp(field[0], "pan_end")) {
            EXPECT(2);
            seq->pan_end[0] = parse_number(field[1], path, line);
            seq->pan_end[1] = parse_number(field[2], path, line);
        } else if (!strcmp(field[0], "rotate")) {
            EXPECT(1);
            seq->rotate = parse_number(field[1], path, line);
        } else if (!strcmp(field[0], "rotate_end")) {
            EXPECT(1);
            seq->rotate_end = parse_number(field[1], path, line);
        } else if (!strcmp(field[0], "zoom")) {
            EXPECT(1);
            seq->zoom = parse_number(field[1], path, line);
        } else if (!strcmp(field[0], "zoom_end")) {
            EXPECT(1);
            seq->zoom_end = parse_number(field[1], path, line);
        } else if (!strcmp(field[0], "brightness")) {
            EXPECT(1);
            seq->brightness = parse_number(field[1], path, line);
        } else if (!strcmp(field[0], "texture")) {
            EXPECT(1);
            seq->texture = parse_number(field[1], path, line);
        } else if (!strcmp(field[0], "mover_texture")) {
            EXPECT(1);
            seq->mover_texture = parse_number(field[1], path, line);
        } else if (!strcmp(field[0], "fields")) {
            EXPECT(1);
            seq->fields = parse_integer(field[1], path, line);
            if (seq->fields < 0 || seq->fields > MAX_LINES)
                fail("fields out of range: %s", path, line, field[1]);
        } else if (!strcmp(field[0], "roads")) {
            EXPECT(1);
            seq->roads = parse_integer(field[1], path, line);
            if (seq->roads < 0 || seq->roads > MAX_LINES)
                fail("roads out of range: %s", path, line, field[1]);
        } else if (!strcmp(field[0], "noise")) {
            EXPECT(1);
            seq->noise = parse_number(field[1], path, line);
            if (seq->noise < 0.0)
                fail("negative noise: %s", path, line, field[1]);
        } else if (!strcmp(field[0], "lowtex")) {
            EXPECT(5);
            if (seq->lowtex_count == MAX_LOWTEX)
                fail("too many lowtex regions%s", path, line, "");
            lowtex_spec *region = &seq->lowtex[seq->lowtex_count++];
            region->x0       = parse_number(field[1], path, line);
            region->y0       = parse_number(field[2], path, line);
            region->x1       = parse_number(field[3], path, line);
            region->y1       = parse_number(field[4], path, line);
            region->fraction = parse_number(field[5], path, line);
            if (region->x1 <= region->x0 || region->y1 <= region->y0)
                fail("empty lowtex region%s", path, line, "");
            if (region->fraction < 0.0 || region->fraction > 1.0)
                fail("lowtex fraction outside 0..1: %s", path, line, field[5]);
        } else if (!strcmp(field[0], "mover")) {
            EXPECT(7);
            if (seq->mover_count == MAX_MOVERS)
                fail("too many movers%s", path, line, "");
            mover_spec *mover = &seq->movers[seq->mover_count++];
            mover->size = parse_number(field[1], path, line);
            if (!strcmp(field[2], "uniform"))
                mover->textured = 0;
            else if (!strcmp(field[2], "textured"))
                mover->textured = 1;
            else
                fail("mover kind must be uniform or textured, not '%s'", path, line, field[2]);
            mover->contrast = parse_number(field[3], path, line);
            mover->x        = parse_number(field[4], path, line);
            mover->y        = parse_number(field[5], path, line);
            mover->vx       = parse_number(field[6], path, line);
            mover->vy       = parse_number(field[7], path, line);
            if (mover->size < 2.0)
                fail("mover size below 2 px: %s", path, line, field[1]);
        } else if (!strcmp(field[0], "bad")) {
            EXPECT(1);
            if (seq->bad_count == MAX_BAD)
                fail("too many bad frames%s", path, line, "");
            seq->bad[seq->bad_count++] = parse_integer(field[1], path, line);
        } else {
            fail("unknown key '%s'", path, line, field[0]);
        }
#undef EXPECT
    }
    if (ferror(file))
        fail("read error%s", path, 0, "");
    fclose(file);

    if (!seq->variant)
        fail("no variant given%s", path, 0, "");
    if (!seen_seed)
        fail("no seed given%s", path, 0, "");
    if (seq->frames < 2 || seq->frames > MAX_FRAMES)
        fail("frames must lie in 2..1000%s", path, 0, "");
    seq->width  = seq->variant == 'A' ? 1920 : 1280;
    seq->height = seq->variant == 'A' ? 1080 : 720;
    if (seq->channel < 0 || seq->channel > (seq->variant == 'A' ? 0 : 1))
        fail("channel outside the variant's channels%s", path, 0, "");
    for (int i = 0; i < seq->bad_count; i++)
        if (seq->bad[i] < 0 || seq->bad[i] >= seq->frames)
            fail("bad frame index outside the sequence%s", path, 0, "");
    if (isnan(seq->pan_end[0])) {
        seq->pan_end[0] = seq->pan[0];
        seq->pan_end[1] = seq->pan[1];
    }
    if (isnan(seq->rotate_end))
        seq->rotate_end = seq->rotate;
    if (isnan(seq->zoom_end))
        seq->zoom_end = seq->zoom;
}

/* ---------------------------------------------------------------------------
 * Camera poses
 * ------------------------------------------------------------------------- */

/* Frame i maps to frame i-1 by G_i(P) = Q_i P + pan_i in centred pixels, with
 * Q_i = R(rotate_i) / (1 + zoom_i). The pose of frame i maps its centred pixel
 * P to the world as A_i P + c_i, and world coordinates are the pixel
 * coordinates of frame 0. */
static double ramp(double start, double end, int i, int frames)
{
    if (frames <= 2)
        return start;
    return start + (end - start) * (double)(i - 1) / (double)(frames - 2);
}

static void frame_motion(const sequence *seq, int i, double q[2][2], double t[2])
{
    double angle = ramp(seq->rotate, seq->rotate_end, i, seq->frames) * PI / 180.0;
    double scale = 1.0 / (1.0 + ramp(seq->zoom, seq->zoom_end, i, seq->frames) / 100.0);

    q[0][0] =  scale * cos(angle);
    q[0][1] = -scale * sin(angle);
    q[1][0] =  scale * sin(angle);
    q[1][1] =  scale * cos(angle);
    t[0] = ramp(seq->pan[0], seq->pan_end[0], i, seq->frames);
    t[1] = ramp(seq->pan[1], seq->pan_end[1], i, seq->frames);
}

static void build_poses(const sequence *seq, pose *poses)
{
    poses[0].a[0][0] = 1.0;
    poses[0].a[0][1] = 0.0;
    poses[0].a[1][0] = 0.0;
    poses[0].a[1][1] = 1.0;
    poses[0].c[0]    = seq->width / 2;
    poses[0].c[1]    = seq->height / 2;

    for (int i = 1; i < seq->frames; i++) {
        const pose *prev = &poses[i - 1];
        pose       *next = &poses[i];
        double      q[2][2], t[2];

        frame_motion(seq, i, q, t);
        for (int r = 0; r < 2; r++) {
            for (int c = 0; c < 2; c++)
                next->a[r][c] = prev->a[r][0] * q[0][c] + prev->a[r][1] * q[1][c];
            next->c[r] = prev->c[r] + prev->a[r][0] * t[0] + prev->a[r][1] * t[1];
        }
    }
}

static void pose_to_world(const pose *p, double px, double py, double *wx, double *wy)
{
    *wx = p->a[0][0] * px + p->a[0][1] * py + p->c[0];
    *wy = p->a[1][0] * px + p->a[1][1] * py + p->c[1];
}

static void world_to_pose(const pose *p, double wx, double wy, double *px, double *py)
{
    double det = p->a[0][0] * p->a[1][1] - p->a[0][1] * p->a[1][0];
    double dx  = wx - p->c[0];
    double dy  = wy - p->c[1];

    *px = ( p->a[1][1] * dx - p->a[0][1] * dy) / det;
    *py = (-p->a[1][0] * dx + p->a[0][0] * dy) / det;
}

/* ---------------------------------------------------------------------------
 * World texture
 * ------------------------------------------------------------------------- */
typedef struct {
    int          x0, y0;
    int          width, height;
    float       *value;
    uint64_t     noise_key;
    double       noise_scale;
    int          line_count;
    ground_line  lines[2 * MAX_LINES];
} world;

/* Equal amplitude per octave gives the 1/f spectrum of natural images. Falling
 * amplitudes left too little fine detail for the 9 x 9 templates. */
static const double wavelength[OCTAVES] = { 96.0, 48.0, 24.0, 12.0, 6.0, 3.0 };
static const double amplitude[OCTAVES]  = {  1.0,  1.0,  1.0,  1.0, 1.0, 1.0 };

static double octave_sum(const world *ground, double x, double y)
{
    double sum = 0.0;

    for (int o = 0; o < OCTAVES; o++)
        sum += amplitude[o] * value_noise(ground->noise_key + (uint64_t)o, x / wavelength[o], y / wavelength[o]);
    return sum;
}

static double smooth_step(double x)
{
    if (x <= 0.0)
        return 0.0;
    if (x >= 1.0)
        return 1.0;
    return x * x * (3.0 - 2.0 * x);
}

static double detail_factor(const sequence *seq, double x, double y)
{
    const double edge   = 6.0;
    double       factor = 1.0;

    for (int i = 0; i < seq->lowtex_count; i++) {
        const lowtex_spec *r = &seq->lowtex[i];
        double inside = fmin(fmin(x - r->x0, r->x1 - x), fmin(y - r->y0, r->y1 - y));
        double weight = smooth_step(inside / edge + 0.5);
        double local  = 1.0 - (1.0 - r->fraction) * weight;

        if (local < factor)
            factor = local;
    }
    return factor;
}

static double ground_value(const sequence *seq, const world *ground, double x, double y)
{
    double detail = ground->noise_scale * octave_sum(ground, x, y);

    for (int i = 0; i < ground->line_count; i++) {
        const ground_line *line = &ground->lines[i];
        double distance = line->nx * x + line->ny * y - line->offset;

        if (line->half_width > 0.0)
            detail += line->amplitude * smooth_step((line->half_width - fabs(distance)) / 1.5 + 0.5);
        else
            detail += line->amplitude * (2.0 * smooth_step(distance / 1.5 + 0.5) - 1.0);
    }
    return seq->brightness + detail_factor(seq, x, y) * detail;
}

static void add_line(world *ground, uint64_t *state, const sequence *seq, double amp, double half_width)
{
    ground_line *line  = &ground->lines[ground->line_count++];
    double       angle = unit_random(state) * PI;
    double       px    = unit_random(state) * seq->width;
    double       py    = unit_random(state) * seq->height;

    line->nx         = cos(angle);
    line->ny         = sin(angle);
    line->offset     = line->nx * px + line->ny * py;
    line->amplitude  = amp;
    line->half_width = half_width;
}

static void build_world(const sequence *seq, const pose *poses, world *ground)
{
    uint64_t state = mix64(seq->seed ^ 0x5EED0F1E1D5ull);
    double   min_x = 1e300, min_y = 1e300, max_x = -1e300, max_y = -1e300;
    double   sum = 0.0, sum_sq = 0.0;
    int      samples = 0;

    ground->noise_key  = mix64(seq->seed);
    ground->line_count = 0;

    /* unit RMS for the noise octaves */
    ground->noise_scale = 1.0;
    for (int y = 0; y < 256; y++)
        for (int x = 0; x < 256; x++) {
            double v = octave_sum(ground, x * 3.7, y * 3.7);
            sum    += v;
            sum_sq += v * v;
            samples++;
        }
    ground->noise_scale = seq->texture / sqrt(sum_sq / samples - (sum / samples) * (sum / samples));

    for (int i = 0; i < seq->fields; i++) {
        double sign = unit_random(&state) < 0.5 ? -1.0 : 1.0;
        add_line(ground, &state, seq, sign * (0.3 + 0.3 * unit_random(&state)) * seq->texture, 0.0);
    }
    for (int i = 0; i < seq->roads; i++) {
        double sign = unit_random(&state) < 0.7 ? 1.0 : -1.0;
        double amp  = sign * (1.0 + unit_random(&state)) * seq->texture;
        add_line(ground, &state, seq, amp, 2.5 + 4.5 * unit_random(&state));
    }

    /* world extent over every frame */
    for (int i = 0; i < seq->frames; i++)
        for (int corner = 0; corner < 4; corner++) {
            double px = (corner & 1) ? seq->width / 2 + 1.0 : -seq->width / 2 - 1.0;
            double py = (corner & 2) ? seq->height / 2 + 1.0 : -seq->height / 2 - 1.0;
            double wx, wy;

            pose_to_world(&poses[i], px, py, &wx, &wy);
            min_x = fmin(min_x, wx);
            min_y = fmin(min_y, wy);
            max_x = fmax(max_x, wx);
            max_y = fmax(max_y, wy);
        }
    ground->x0     = (int)floor(min_x) - 4;
    ground->y0     = (int)floor(min_y) - 4;
    ground->width  = (int)ceil(max_x) + 5 - ground->x0;
    ground->height = (int)ceil(max_y) + 5 - ground->y0;
    if ((double)ground->width * ground->height > 4e8) {
        fprintf(stderr, "gen_sequence: world of %d x %d px is too large\n", ground->width, ground->height);
        exit(1);
    }

    ground->value = malloc(sizeof(float) * (size_t)ground->width * (size_t)ground->height);
    if (!ground->value) {
        fprintf(stderr, "gen_sequence: out of memory\n");
        exit(1);
    }
    for (int y = 0; y < ground->height; y++)
        for (int x = 0; x < ground->width; x++)
            ground->value[(size_t)y * ground->width + x] =
                (float)ground_value(seq, ground, ground->x0 + x, ground->y0 + y);
}

/* Catmull-Rom rather than bilinear, because bilinear blurs a frame at half-pixel
 * poses far more than at whole-pixel ones and the frames would differ in sharpness. */
static double cubic_weight(double t, int k)
{
    switch (k) {
    case 0:  return ((-0.5 * t + 1.0) * t - 0.5) * t;
    case 1:  return (1.5 * t - 2.5) * t * t + 1.0;
    case 2:  return ((-1.5 * t + 2.0) * t + 0.5) * t;
    default: return (0.5 * t - 0.5) * t * t;
    }
}

static double sample_world(const world *ground, double wx, double wy)
{
    double fx = wx - ground->x0;
    double fy = wy - ground->y0;
    int    ix = (int)floor(fx);
    int    iy = (int)floor(fy);
    double tx = fx - ix;
    double ty = fy - iy;
    double sum = 0.0;

    if (ix < 1 || iy < 1 || ix + 2 >= ground->width || iy + 2 >= ground->height) {
        fprintf(stderr, "gen_sequence: world sample outside the raster\n");
        exit(1);
    }
    for (int j = 0; j < 4; j++) {
        const float *row = ground->value + (size_t)(iy - 1 + j) * ground->width + (ix - 1);
        double       acc = 0.0;

        for (int k = 0; k < 4; k++)
            acc += cubic_weight(tx, k) * row[k];
        sum += cubic_weight(ty, j) * acc;
    }
    return sum;
}

/* ---------------------------------------------------------------------------
 * Movers
 * ------------------------------------------------------------------------- */
typedef struct {
    int x0, y0, x1, y1;
} pixel_box;

static void mover_centre(const mover_spec *mover, int i, double *cx, double *cy)
{
    *cx = mover->x + i * mover->vx;
    *cy = mover->y + i * mover->vy;
}

/* every pixel that the mover touches, in frame pixels */
static pixel_box mover_box(const sequence *seq, const pose *p, const mover_spec *mover, int i)
{
    double    cx, cy, half = mover->size / 2.0;
    double    min_x = 1e300, min_y = 1e300, max_x = -1e300, max_y = -1e300;
    pixel_box box;

    mover_centre(mover, i, &cx, &cy);
    for (int corner = 0; corner < 4; corner++) {
        double wx = cx + ((corner & 1) ? half : -half);
        double wy = cy + ((corner & 2) ? half : -half);
        double px, py;

        world_to_pose(p, wx, wy, &px, &py);
        min_x = fmin(min_x, px + seq->width / 2);
        max_x = fmax(max_x, px + seq->width / 2);
        min_y = fmin(min_y, py + seq->height / 2);
        max_y = fmax(max_y, py + seq->height / 2);
    }

    /* pixel x covers [x - 0.5, x + 0.5) */
    box.x0 = (int)floor(min_x + 0.5);
    box.y0 = (int)floor(min_y + 0.5);
    box.x1 = (int)ceil(max_x + 0.5) - 1;
    box.y1 = (int)ceil(max_y + 0.5) - 1;
    return box;
}

/* Contrast is taken against the ground mean over 3 x 3 mover sizes around the
 * mover, so that a mover keeps its contrast as it crosses fields of another
 * brightness. */
static double local_ground(const world *ground, double cx, double cy, double size)
{
    int    x0 = (int)floor(cx - 1.5 * size) - ground->x0;
    int    x1 = (int)ceil(cx + 1.5 * size) - ground->x0;
    int    y0 = (int)floor(cy - 1.5 * size) - ground->y0;
    int    y1 = (int)ceil(cy + 1.5 * size) - ground->y0;
    double sum = 0.0;
    int    count = 0;

    x0 = x0 < 0 ? 0 : x0;
    y0 = y0 < 0 ? 0 : y0;
    x1 = x1 >= ground->width ? ground->width - 1 : x1;
    y1 = y1 >= ground->height ? ground->height - 1 : y1;
    for (int y = y0; y <= y1; y++)
        for (int x = x0; x <= x1; x++) {
            sum += ground->value[(size_t)y * ground->width + x];
            count++;
        }
    return count ? sum / count : 0.0;
}

static double mover_value(const sequence *seq, const mover_spec *mover, int id, double base, double u, double v)
{
    double value = base + mover->contrast;

    /* A mover that would clip against black or white takes the opposite
     * contrast, so that it never vanishes into clipped ground. */
    if (value < 16.0 || value > 239.0)
        value = base - mover->contrast;

    if (mover->textured) {
        uint64_t key = mix64(seq->seed ^ (0xA11CEull + (uint64_t)id * 0x10001ull));
        double   pattern = 0.6 * value_noise(key, u / 4.0, v / 4.0) + 0.4 * value_noise(key + 1, u / 2.0, v / 2.0);
        value += 2.0 * seq->mover_texture * pattern;
    }
    return value;
}

static void draw_mover(const sequence *seq, const world *ground, const pose *p, int i, int id, double *image)
{
    const mover_spec *mover = &seq->movers[id];
    pixel_box         box   = mover_box(seq, p, mover, i);
    double            cx, cy, half = mover->size / 2.0;
    double            base;

    mover_centre(mover, i, &cx, &cy);
    base = local_ground(ground, cx, cy, mover->size);
    for (int y = box.y0 - 1; y <= box.y1 + 1; y++) {
        if (y < 0 || y >= seq->height)
            continue;
        for (int x = box.x0 - 1; x <= box.x1 + 1; x++) {
            double covered = 0.0;
            int    hits = 0;

            if (x < 0 || x >= seq->width)
                continue;
            for (int sy = 0; sy < SUPERSAMPLE; sy++)
                for (int sx = 0; sx < SUPERSAMPLE; sx++) {
                    double px = x - seq->width / 2 + (sx + 0.5) / SUPERSAMPLE - 0.5;
                    double py = y - seq->height / 2 + (sy + 0.5) / SUPERSAMPLE - 0.5;
                    double wx, wy, u, v;

                    pose_to_world(p, px, py, &wx, &wy);
                    u = wx - (cx - half);
                    v = wy - (cy - half);
                    if (u >= 0.0 && u < mover->size && v >= 0.0 && v < mover->size) {
                        covered += mover_value(seq, mover, id, base, u, v);
                        hits++;
                    }
                }
            if (hits) {
                double share = (double)hits / (SUPERSAMPLE * SUPERSAMPLE);
                double *pixel = &image[(size_t)y * seq->width + x];

                *pixel = (1.0 - share) * *pixel + covered / (SUPERSAMPLE * SUPERSAMPLE);
            }
        }
    }
}

/* ---------------------------------------------------------------------------
 * Output
 * ------------------------------------------------------------------------- */
static int is_bad(const sequence *seq, int i)
{
    for (int b = 0; b < seq->bad_count; b++)
        if (seq->bad[b] == i)
            return 1;
    return 0;
}

static void write_frame(const char *path, const sequence *seq, const double *image)
{
    size_t   count = (size_t)seq->width * seq->height;
    uint8_t *bytes = malloc(count);
    FILE    *file;

    if (!bytes) {
        fprintf(stderr, "gen_sequence: out of memory\n");
        exit(1);
    }
    for (size_t k = 0; k < count; k++) {
        double v = floor(image[k] + 0.5);
        bytes[k] = (uint8_t)(v < 0.0 ? 0 : v > 255.0 ? 255 : v);
    }

    file = fopen(path, "wb");
    if (!file || fprintf(file, "P5\n%d %d\n255\n", seq->width, seq->height) < 0
        || fwrite(bytes, 1, count, file) != count || fclose(file) != 0) {
        fprintf(stderr, "gen_sequence: cannot write %s\n", path);
        exit(1);
    }
    free(bytes);
}

static const char *base_name(const char *path)
{
    const char *slash = strrchr(path, '/');
    return slash ? slash + 1 : path;
}

static void usage(void)
{
    fprintf(stderr, "usage: gen_sequence -s SEQ_FILE -o OUTDIR\n");
    exit(2);
}

int main(int argc, char **argv)
{
    const char *seq_path = NULL;
    const char *out_arg  = NULL;
    char        out_dir[PATH_MAX];
    char        path[PATH_MAX + 64];
    char        name[256];
    sequence    seq;
    pose       *poses;
    world       ground;
    double     *image;
    FILE       *truth, *list;

    for (int a = 1; a < argc; a++) {
        if (!strcmp(argv[a], "-s") && a + 1 < argc)
            seq_path = argv[++a];
        else if (!strcmp(argv[a], "-o") && a + 1 < argc)
            out_arg = argv[++a];
        else
            usage();
    }
    if (!seq_path || !out_arg)
        usage();

    read_sequence(&seq, seq_path);

    if (mkdir(out_arg, 0777) != 0 && errno != EEXIST) {
        fprintf(stderr, "gen_sequence: cannot create %s: %s\n", out_arg, strerror(errno));
        return 1;
    }
    if (!realpath(out_arg, out_dir)) {
        fprintf(stderr, "gen_sequence: cannot resolve %s: %s\n", out_arg, strerror(errno));
        return 1;
    }

    snprintf(name, sizeof name, "%s", base_name(seq_path));
    if (strlen(name) > 4 && !strcmp(name + strlen(name) - 4, ".seq"))
        name[strlen(name) - 4] = '\0';

    poses = calloc((size_t)seq.frames, sizeof *poses);
    image = malloc(sizeof(double) * (size_t)seq.width * (size_t)seq.height);
    if (!poses || !image) {
        fprintf(stderr, "gen_sequence: out of memory\n");
        return 1;
    }
    build_poses(&seq, poses);
    build_world(&seq, poses, &ground);

    snprintf(path, sizeof path, "%s/truth.txt", out_dir);
    truth = fopen(path, "w");
    snprintf(path, sizeof path, "%s/frames.lst", out_dir);
    list = fopen(path, "w");
    if (!truth || !list) {
        fprintf(stderr, "gen_sequence: cannot write into %s\n", out_dir);
        return 1;
    }
    fprintf(truth, "# generated by gen_sequence from %s, do not edit\n", base_name(seq_path));
    fprintf(truth, "sequence %s %c %d %d %d %d\n", name, seq.variant, seq.channel, seq.frames, seq.width, seq.height);
    for (int m = 0; m < seq.mover_count; m++) {
        const mover_spec *mover = &seq.movers[m];

        fprintf(truth, "object %d %g %s %g %g %g\n", m, mover->size, mover->textured ? "textured" : "uniform",
                mover->contrast, mover->vx, mover->vy);
    }

    for (int i = 0; i < seq.frames; i++) {
        const pose *p = &poses[i];
        uint64_t    noise_state = mix64(seq.seed ^ mix64(0x0015E0ull + (uint64_t)i));

        /* ground */
        for (int y = 0; y < seq.height; y++)
            for (int x = 0; x < seq.width; x++) {
                double wx, wy;

                pose_to_world(p, x - seq.width / 2, y - seq.height / 2, &wx, &wy);
                image[(size_t)y * seq.width + x] = sample_world(&ground, wx, wy);
            }

        /* movers */
        for (int m = 0; m < seq.mover_count; m++)
            draw_mover(&seq, &ground, p, i, m, image);

        /* sensor noise */
        if (seq.noise > 0.0)
            for (size_t k = 0; k < (size_t)seq.width * seq.height; k++)
                image[k] += seq.noise * gaussian_random(&noise_state);

        /* A bad frame is cut short at half height, as a camera that stops mid-frame. */
        if (is_bad(&seq, i))
            for (size_t k = (size_t)(seq.height / 2) * seq.width; k < (size_t)seq.width * seq.height; k++)
                image[k] = 0.0;

        snprintf(path, sizeof path, "%s/frame_%04d.pgm", out_dir, i);
        write_frame(path, &seq, image);
        fprintf(list, "frame %d %s %d\n", seq.channel, path, is_bad(&seq, i) ? 0 : 1);

        /* truth */
        if (is_bad(&seq, i))
            fprintf(truth, "bad %d\n", i);
        if (i > 0) {
            double q[2][2], t[2];

            frame_motion(&seq, i, q, t);
            fprintf(truth, "truth %d %.10f %.10f %.10f %.10f %.6f %.6f\n",
                    i, q[0][0] - 1.0, q[0][1], q[1][0], q[1][1] - 1.0, t[0], t[1]);
        }
        for (int m = 0; m < seq.mover_count; m++) {
            pixel_box box = mover_box(&seq, p, &seq.movers[m], i);

            if (box.x1 < 0 || box.y1 < 0 || box.x0 >= seq.width || box.y0 >= seq.height)
                continue;
            if (box.x0 >= 0 && box.y0 >= 0 && box.x1 < seq.width && box.y1 < seq.height) {
                fprintf(truth, "mover %d %d %d %d %d %d\n", i, m, box.x0, box.y0, box.x1, box.y1);
            } else {
                fprintf(truth, "partial %d %d %d %d %d %d\n", i, m,
                        box.x0 < 0 ? 0 : box.x0, box.y0 < 0 ? 0 : box.y0,
                        box.x1 >= seq.width ? seq.width - 1 : box.x1,
                        box.y1 >= seq.height ? seq.height - 1 : box.y1);
            }
        }
    }

    if (fclose(truth) != 0 || fclose(list) != 0) {
        fprintf(stderr, "gen_sequence: cannot finish writing into %s\n", out_dir);
        return 1;
    }
    free(ground.value);
    free(image);
    free(poses);
    return 0;
}
