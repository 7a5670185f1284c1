/* Kunzum-EDEC test-case generator */

#define _POSIX_C_SOURCE 200809L

#include "edec_model.h"

#include <errno.h>
#include <inttypes.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/stat.h>

#define GROUP_MAX 256
#define SUMMARY_FIELDS 8
#define STREAMS_MAX 64
#define LINE_MAX_LENGTH 256
#define BIN 256

typedef struct {
    size_t latents;
    size_t stream_latents;
    edec_record *record;
    uint8_t *symbol;
    uint8_t *last;
} case_data;

/* A step of a LATENT_COUNT schedule: a write of a value, the start of the next stream, or a write of CTRL.COUNT_EACH */
enum count_operation {
    COUNT_WRITE = 1,
    COUNT_START = 2,
    COUNT_EACH = 3
};

typedef struct {
    enum count_operation operation;
    uint32_t value;
} count_step;

typedef struct {
    const char *name;
    uint64_t seed;
    unsigned streams;
    unsigned latent_count;
    void (*build)(case_data *data, uint64_t *random);
    const count_step *schedule;
    size_t schedule_steps;
} case_spec;

/* A step as the model judged it, one line of counts.hex */
typedef struct {
    enum count_operation operation;
    uint32_t value;
    int refused;
    int pending;
    uint32_t count;
} count_result;

typedef struct {
    size_t count;
    uint64_t *word;
    uint8_t *flag;
} word_list;

typedef struct {
    word_list output;
    uint8_t *symbol;
    uint64_t passes;
    uint64_t misses;
    uint64_t latents;
    uint64_t missed_latents;
    unsigned streams;
    unsigned plain_streams;
    unsigned clamped_low;
    unsigned clamped_high;
    unsigned walked_low;
    unsigned walked_high;
    unsigned most_passes;
} decode_summary;

static int random_percent(uint64_t *random)
{
    return (int)edec_random_below(random, 100);
}

static int clamp(int value, int low, int high)
{
    return value < low ? low : value > high ? high : value;
}

static void *allocate(size_t count, size_t size)
{
    void *memory = calloc(count ? count : 1, size);

    if (memory == NULL) {
        fprintf(stderr, "gen_cases: out of memory\n");
        exit(EXIT_FAILURE);
    }
    return memory;
}

/* Record and symbol builders */

static int random_center(uint64_t *random)
{
    return edec_random_range(random, -110 * BIN, 110 * BIN);
}

static int inverse_of_sigma(int sigma)
{
    return clamp((65536 + sigma / 2) / sigma, 0, EDEC_INV_SCALE_MAX);
}

/* Three components around a center, inverse scales drawn uniformly between the sigma limits */
static edec_record mixture_record(uint64_t *random, int center, int sigma_low, int sigma_high, int spread)
{
    edec_record record;
    int major = edec_random_range(random, 0, EDEC_COMPONENTS - 1);
    int weight_major = edec_random_range(random, 1700, 3700);
    int rest = EDEC_WEIGHT_MAX - weight_major;
    int split = edec_random_range(random, 0, rest);
    int minor = 0;
    int i;

    for (i = 0; i < EDEC_COMPONENTS; i++) {
        int inv_scale = edec_random_range(random, inverse_of_sigma(sigma_high), inverse_of_sigma(sigma_low));
        int mean = center;

        if (i == major) {
            record.weight[i] = (unsigned)weight_major;
        } else {
            record.weight[i] = (unsigned)(minor == 0 ? split : rest - split);
            mean += edec_random_range(random, -spread, spread);
            minor++;
        }
        record.mean[i] = clamp(mean, -32768, 32767);
        record.inv_scale[i] = (unsigned)inv_scale;
    }

    /* Tie some weights so the lowest index must win */
    if (random_percent(random) < 2) {
        record.weight[0] = 1365;
        record.weight[1] = 1365;
        record.weight[2] = 1365;
    }
    record.reserved = 0;
    return record;
}

static edec_record workload_record(uint64_t *random)
{
    return mixture_record(random, random_center(random), BIN, 6 * BIN, 3 * BIN);
}

static uint8_t draw_symbol(const edec_record *record, uint64_t *random)
{
    edec_search_result result;

    edec_search(record, edec_random_below(random, EDEC_TOTAL), &result);
    return (uint8_t)result.symbol;
}

static uint8_t symbol_near(const edec_record *record, uint64_t *random, int low, int high)
{
    int symbol = edec_rounded_mean(record->mean[edec_heaviest(record)]);
    int distance = edec_random_range(random, low, high);

    if (random_percent(random) < 50)
        distance = -distance;
    return (uint8_t)clamp(symbol + distance, 0, EDEC_SYMBOLS - 1);
}

/* Close groups at random lengths. A group of 256 records may end on its count alone, without param_last. */
static void mark_groups(case_data *data, uint64_t *random, int low, int high)
{
    size_t start = 0;

    while (start < data->latents) {
        size_t remaining = data->latents - start;
        size_t length = (size_t)edec_random_range(random, low, high);

        if (high == GROUP_MAX && random_percent(random) < 20)
            length = GROUP_MAX;

        /* Keep the last group within the limits too */
        if (length >= remaining || remaining - length < (size_t)low)
            length = remaining <= (size_t)high ? remaining : remaining - (size_t)low;

        start += length;
        if (length < GROUP_MAX || random_percent(random) < 50)
            data->last[start - 1] = 1;
    }
}

/* Cases */

static void build_workload(case_data *data, uint64_t *random)
{
    size_t n;

    for (n = 0; n < data->latents; n++) {
        data->record[n] = workload_record(random);
        data->symbol[n] = draw_symbol(&data->record[n], random);
    }
    mark_groups(data, random, 64, GROUP_MAX);
}

/* Draw many symbols from a wider distribution than the record gives */
static void build_stress(case_data *data, uint64_t *random)
{
    size_t n;

    for (n = 0; n < data->latents; n++) {
        int choice = random_percent(random);
        edec_record *record = &data->record[n];

        *record = mixture_record(random, random_center(random), 3 * BIN / 4, 4 * BIN, 4 * BIN);
        if (choice < 40)
            data->symbol[n] = draw_symbol(record, random);
        else if (choice < 75)
            data->symbol[n] = symbol_near(record, random, 4, 24);
        else
            data->symbol[n] = (uint8_t)edec_random_below(random, EDEC_SYMBOLS);
    }
    mark_groups(data, random, 16, GROUP_MAX);
}

static void build_edges(case_data *data, uint64_t *random)
{
    size_t n;

    for (n = 0; n < data->latents; n++) {
        int choice = random_percent(random);
        int low_end = edec_random_range(random, -32768, -32768 + 3 * BIN);
        int high_end = edec_random_range(random, 32767 - 3 * BIN, 32767);
        edec_record *record = &data->record[n];

        if (choice < 20) {
            *record = mixture_record(random, low_end, BIN / 2, 3 * BIN, 2 * BIN);
            data->symbol[n] = draw_symbol(record, random);
        } else if (choice < 40) {
            *record = mixture_record(random, high_end, BIN / 2, 3 * BIN, 2 * BIN);
            data->symbol[n] = draw_symbol(record, random);
        } else if (choice < 55) {
            *record = workload_record(random);
            data->symbol[n] = 0;
        } else if (choice < 70) {
            *record = workload_record(random);
            data->symbol[n] = EDEC_SYMBOLS - 1;
        } else if (choice < 75) {
            *record = mixture_record(random, low_end, BIN, 4 * BIN, 2 * BIN);
            data->symbol[n] = EDEC_SYMBOLS - 1;
        } else if (choice < 80) {
            *record = mixture_record(random, high_end, BIN, 4 * BIN, 2 * BIN);
            data->symbol[n] = 0;
        } else {
            *record = workload_record(random);
            data->symbol[n] = draw_symbol(record, random);
        }
    }
    mark_groups(data, random, 32, GROUP_MAX);
}

/* Malformed records, in which every symbol still keeps a frequency of at least 1 */
static void build_malformed(case_data *data, uint64_t *random)
{
    size_t n;
    int i;

    for (n = 0; n < data->latents; n++) {
        edec_record *record = &data->record[n];
        edec_bits128 bits;

        *record = workload_record(random);
        switch (n % 8) {
        case 0:
            for (i = 0; i < EDEC_COMPONENTS; i++)
                record->weight[i] = edec_random_below(random, EDEC_WEIGHT_MAX + 1);
            break;
        case 1:
            for (i = 0; i < EDEC_COMPONENTS; i++)
                record->weight[i] = EDEC_WEIGHT_MAX;
            break;
        case 2:
            for (i = 0; i < EDEC_COMPONENTS; i++)
                if (random_percent(random) < 60)
                    record->inv_scale[i] = 0;
            break;
        case 3:
            for (i = 0; i < EDEC_COMPONENTS; i++)
                if (random_percent(random) < 60)
                    record->inv_scale[i] = EDEC_INV_SCALE_MAX;
            break;
        case 4:
            for (i = 0; i < EDEC_COMPONENTS; i++) {
                int choice = random_percent(random);

                if (choice < 40)
                    record->mean[i] = -32768;
                else if (choice < 80)
                    record->mean[i] = 32767;
            }
            break;
        case 5:
            bits.low = edec_random_next(random);
            bits.high = edec_random_next(random);
            edec_record_unpack(bits, record);
            break;
        case 6:
            for (i = 0; i < EDEC_COMPONENTS; i++)
                record->weight[i] = 0;
            break;
        default:
            for (i = 0; i < EDEC_COMPONENTS; i++)
                record->weight[i] = edec_random_below(random, 200);
            break;
        }

        if (random_percent(random) < 50)
            record->reserved = (unsigned)edec_random_range(random, 1, 3);
        if (random_percent(random) < 70)
            data->symbol[n] = draw_symbol(record, random);
        else
            data->symbol[n] = (uint8_t)edec_random_below(random, EDEC_SYMBOLS);
    }
    mark_groups(data, random, 16, GROUP_MAX);
}

static void build_short_groups(case_data *data, uint64_t *random)
{
    build_workload(data, random);
    memset(data->last, 0, data->latents);
    mark_groups(data, random, 1, 8);
}

/* Narrow records on some streams keep every state below the renormalization limit */
static void build_streams(case_data *data, uint64_t *random)
{
    size_t per_stream = data->latents / 8;
    size_t n;
    int i;

    for (n = 0; n < data->latents; n++) {
        size_t stream = n / per_stream;
        edec_record *record = &data->record[n];

        *record = workload_record(random);
        if (stream == 1 || stream == 4 || stream == 6) {
            int center = BIN * edec_random_range(random, -120, 120);

            for (i = 0; i < EDEC_COMPONENTS; i++) {
                record->mean[i] = center;
                record->inv_scale[i] = (unsigned)edec_random_range(random, 4096, EDEC_INV_SCALE_MAX);
            }
            data->symbol[n] = (uint8_t)edec_rounded_mean(center);
        } else {
            data->symbol[n] = draw_symbol(record, random);
        }
    }
    mark_groups(data, random, 16, 64);
}

static void build_small(case_data *data, uint64_t *random)
{
    build_workload(data, random);
    memset(data->last, 0, data->latents);
    mark_groups(data, random, 16, 64);
}

static void build_single(case_data *data, uint64_t *random)
{
    data->record[0] = workload_record(random);
    data->symbol[0] = (uint8_t)(edec_first_base(&data->record[0]) + EDEC_MIDDLE_BIN);
    data->last[0] = 1;
}

static int in_first_window(const edec_record *record, int symbol)
{
    int base = edec_first_base(record);

    return symbol >= base && symbol <= base + EDEC_BINS_PER_PASS - 1;
}

/* A symbol outside the first window, 5 to 40 bins from the heaviest mean */
static uint8_t symbol_outside(const edec_record *record, uint64_t *random)
{
    uint8_t symbol;

    do
        symbol = symbol_near(record, random, 5, 40);
    while (in_first_window(record, symbol));
    return symbol;
}

/* Every stream's last latent misses, and some streams also miss on their first or second-last latent */
static void build_tails(case_data *data, uint64_t *random)
{
    size_t n;

    for (n = 0; n < data->latents; n++) {
        size_t position = n % data->stream_latents;
        size_t stream = n / data->stream_latents;
        edec_record *record = &data->record[n];

        *record = workload_record(random);
        if (position == data->stream_latents - 1
            || (position == data->stream_latents - 2 && stream % 3 == 1)
            || (position == 0 && stream % 4 == 2))
            data->symbol[n] = symbol_outside(record, random);
        else
            data->symbol[n] = draw_symbol(record, random);
    }
    mark_groups(data, random, 16, 64);
}

/* Narrow records and symbols at the window's outer bins, whose frequency of 1 renormalizes every latent */
static void build_dense(case_data *data, uint64_t *random)
{
    static const int outer[] = {0, 1, EDEC_COLUMNS - 3, EDEC_COLUMNS - 2};
    size_t n;

    for (n = 0; n < data->latents; n++) {
        edec_record *record = &data->record[n];
        int pick = edec_random_range(random, 0, 3);

        *record = mixture_record(random, random_center(random), BIN / 4, BIN / 2, BIN / 8);
        data->symbol[n] = (uint8_t)(edec_first_base(record) + outer[pick]);
    }
    mark_groups(data, random, 64, GROUP_MAX);
}

/*
 * Back-to-back streams of 1,000, 600, 1,024 and 300 latents, each count written while the stream ahead runs, and
 * a fifth stream that reuses the last count. A write while a count is pending is refused, zero included. Then
 * COUNT_EACH is set: a stream of 100 latents takes its own count, and the next one waits until 37 is written.
 */
static const count_step count_schedule[] = {
    {COUNT_WRITE, 1000},
    {COUNT_WRITE, 555},
    {COUNT_START, 0},
    {COUNT_WRITE, 600},
    {COUNT_WRITE, 0},
    {COUNT_START, 0},
    {COUNT_WRITE, 1024},
    {COUNT_WRITE, 0xFFFFF},
    {COUNT_START, 0},
    {COUNT_WRITE, 0x10012C},
    {COUNT_START, 0},
    {COUNT_START, 0},
    {COUNT_EACH, 1},
    {COUNT_WRITE, 100},
    {COUNT_START, 0},
    {COUNT_START, 0},
    {COUNT_WRITE, 37},
    {COUNT_START, 0},
};

static const case_spec cases[] = {
    {"workload", 1, 4, 1024, build_workload, NULL, 0},
    {"stress", 2, 2, 1024, build_stress, NULL, 0},
    {"edges", 3, 1, 512, build_edges, NULL, 0},
    {"malformed", 4, 1, 512, build_malformed, NULL, 0},
    {"short_groups", 5, 1, 512, build_short_groups, NULL, 0},
    {"streams", 6, 8, 32, build_streams, NULL, 0},
    {"small", 7, 1, 64, build_small, NULL, 0},
    {"single", 8, 1, 1, build_single, NULL, 0},
    {"tails", 9, 24, 12, build_tails, NULL, 0},
    {"dense", 10, 6, 448, build_dense, NULL, 0},
    {"long", 11, 1, 2100, build_dense, NULL, 0},
    {"counts", 12, 7, 0, build_workload, count_schedule, sizeof count_schedule / sizeof count_schedule[0]},
};

#define CASE_COUNT (sizeof cases / sizeof cases[0])

/* Decode streams against records, as the block does */

static int decode_streams(const edec_record *record, size_t record_count, const word_list *stream,
                          const unsigned *stream_count, unsigned stream_total, decode_summary *summary, FILE *trace)
{
    size_t position = 0;
    size_t next_record = 0;
    int errors = 0;

    memset(summary, 0, sizeof *summary);
    summary->output.word = allocate(record_count / 8 + record_count + 1, sizeof(uint64_t));
    summary->output.flag = allocate(record_count / 8 + record_count + 1, 1);
    summary->symbol = allocate(record_count, 1);

    while (position < stream->count) {
        size_t start = position;
        size_t end = position + 1;
        edec_decoder decoder;
        unsigned latent_count;
        unsigned n;
        int i;

        if (summary->streams >= stream_total) {
            fprintf(stderr, "gen_cases: more than %u streams\n", stream_total);
            return errors + 1;
        }
        latent_count = stream_count[summary->streams];

        /* Split at tlast, which word 0 of a stream ignores */
        while (end < stream->count && !stream->flag[end])
            end++;
        if (end >= stream->count) {
            fprintf(stderr, "gen_cases: stream %u has no tlast word\n", summary->streams);
            return errors + 1;
        }
        end++;
        position = end;

        if (next_record + latent_count > record_count) {
            fprintf(stderr, "gen_cases: stream %u runs out of records\n", summary->streams);
            return errors + 1;
        }

        edec_decoder_start(&decoder, stream->word + start, end - start);
        for (n = 0; n < latent_count; n++) {
            const edec_record *current = &record[next_record];
            unsigned slot_state = decoder.state[n % EDEC_STATES];
            edec_search_result result;
            int latent = edec_decode(&decoder, current, &result);
            size_t word = summary->output.count + n / 8;

            summary->symbol[next_record] = (uint8_t)result.symbol;
            summary->output.word[word] |= (uint64_t)(uint8_t)latent << (8 * (n % 8));
            summary->passes += (unsigned)result.passes;
            summary->misses += (unsigned)result.passes - 1;
            if (result.passes > 1)
                summary->missed_latents++;
            if ((unsigned)result.passes > summary->most_passes)
                summary->most_passes = (unsigned)result.passes;
            if (result.first_base == 0)
                summary->clamped_low++;
            if (result.first_base == EDEC_BASE_MAX)
                summary->clamped_high++;
            if (result.passes > 1 && result.last_base == 0)
                summary->walked_low++;
            if (result.passes > 1 && result.last_base == EDEC_BASE_MAX)
                summary->walked_high++;

            if (trace != NULL)
                fprintf(trace, "stream %u latent %u record %zu state %08x slot %04x bases %d to %d passes %d "
                        "symbol %d latent %d\n", summary->streams, n, next_record, slot_state,
                        slot_state & 0xFFFFu, result.first_base, result.last_base, result.passes,
                        result.symbol, latent);
            next_record++;
        }

        summary->output.count += (latent_count + 7) / 8;
        summary->output.flag[summary->output.count - 1] = 1;
        summary->latents += latent_count;

        /* Check that the stream ends where its halfwords end */
        for (i = 0; i < EDEC_STATES; i++) {
            if (decoder.state[i] != EDEC_STATE_LOW) {
                fprintf(stderr, "gen_cases: stream %u ends with state %d at %08" PRIx32 "\n",
                        summary->streams, i, decoder.state[i]);
                errors++;
            }
        }
        if (EDEC_HEADER_WORDS + (decoder.halfwords_read + 3) / 4 != end - start) {
            fprintf(stderr, "gen_cases: stream %u reads %zu halfwords from %zu words\n",
                    summary->streams, decoder.halfwords_read, end - start);
            errors++;
        }
        if (end - start == EDEC_HEADER_WORDS)
            summary->plain_streams++;
        summary->streams++;
    }

    if (next_record != record_count || summary->streams != stream_total) {
        fprintf(stderr, "gen_cases: %zu records and %u streams, but %zu latents in %u streams decoded\n", record_count,
                stream_total, next_record, summary->streams);
        errors++;
    }
    return errors;
}

static void free_summary(decode_summary *summary)
{
    free(summary->output.word);
    free(summary->output.flag);
    free(summary->symbol);
}

static void print_statistics(const char *name, const decode_summary *summary)
{
    printf("gen_cases: %s: streams %u, latents %" PRIu64 ", passes %" PRIu64 ", misses %" PRIu64 " "
           "(%.3f per latent), latents missed %.1f%%, most passes %u\n",
           name, summary->streams, summary->latents, summary->passes, summary->misses,
           (double)summary->misses / (double)summary->latents,
           100.0 * (double)summary->missed_latents / (double)summary->latents, summary->most_passes);
}

static void print_groups(const char *name, const case_data *data)
{
    size_t groups = 0;
    size_t length = 0;
    size_t shortest = GROUP_MAX;
    size_t longest = 0;
    size_t n;

    for (n = 0; n < data->latents; n++) {
        length++;
        if (data->last[n] || length == GROUP_MAX || n + 1 == data->latents) {
            groups++;
            shortest = length < shortest ? length : shortest;
            longest = length > longest ? length : longest;
            length = 0;
        }
    }
    printf("gen_cases: %s: groups %zu, lengths %zu to %zu\n", name, groups, shortest, longest);
}

/* File output */

static FILE *open_output(const char *root, const char *name, const char *file, uint64_t seed)
{
    char path[1024];
    FILE *stream;

    snprintf(path, sizeof path, "%s/%s/%s", root, name, file);
    stream = fopen(path, "w");
    if (stream == NULL) {
        fprintf(stderr, "gen_cases: cannot write %s: %s\n", path, strerror(errno));
        exit(EXIT_FAILURE);
    }
    fprintf(stream, "// Generated by model/gen_cases from seed %" PRIu64 "; do not edit.\n", seed);
    return stream;
}

static void close_output(FILE *stream)
{
    if (ferror(stream) || fclose(stream) != 0) {
        fprintf(stderr, "gen_cases: write error\n");
        exit(EXIT_FAILURE);
    }
}

static void make_folder(const char *path)
{
    if (mkdir(path, 0755) != 0 && errno != EEXIST) {
        fprintf(stderr, "gen_cases: cannot create %s: %s\n", path, strerror(errno));
        exit(EXIT_FAILURE);
    }
}

/* Check the properties that each case promises */
static int check_case(const case_spec *spec, const case_data *data, const decode_summary *summary,
                      const word_list *stream)
{
    const char *name = spec->name;
    size_t shortest = stream->count;
    size_t longest = 0;
    size_t start = 0;
    size_t n;

    /* Measure the streams in words */
    for (n = 0; n < stream->count; n++) {
        if (stream->flag[n]) {
            size_t words = n + 1 - start;

            shortest = words < shortest ? words : shortest;
            longest = words > longest ? words : longest;
            start = n + 1;
        }
    }

    if (strcmp(name, "stress") == 0 && summary->missed_latents * 10 < summary->latents * 3) {
        fprintf(stderr, "gen_cases: stress misses on fewer than 30%% of latents\n");
        return 1;
    }
    if (strcmp(name, "edges") == 0 && (summary->clamped_low == 0 || summary->clamped_high == 0
                                       || summary->walked_low == 0 || summary->walked_high == 0)) {
        fprintf(stderr, "gen_cases: edges does not reach both ends\n");
        return 1;
    }
    if (strcmp(name, "streams") == 0 && summary->plain_streams == 0) {
        fprintf(stderr, "gen_cases: streams has no stream without halfwords\n");
        return 1;
    }
    if (strcmp(name, "single") == 0
        && (summary->passes != 1 || data->symbol[0] != edec_first_base(&data->record[0]) + EDEC_MIDDLE_BIN)) {
        fprintf(stderr, "gen_cases: single is not a middle-bin hit\n");
        return 1;
    }
    if (strcmp(name, "tails") == 0) {
        for (n = data->stream_latents - 1; n < data->latents; n += data->stream_latents) {
            if (in_first_window(&data->record[n], data->symbol[n])) {
                fprintf(stderr, "gen_cases: tails: latent %zu, the last of its stream, hits its first window\n", n);
                return 1;
            }
        }
    }
    if (strcmp(name, "dense") == 0 && (shortest < 64 || 4 * longest > 512)) {
        fprintf(stderr, "gen_cases: dense streams of %zu to %zu words, not 64 to 128\n", shortest, longest);
        return 1;
    }
    if (strcmp(name, "long") == 0 && longest <= 512) {
        fprintf(stderr, "gen_cases: long stream of %zu words fits the bitstream buffer\n", longest);
        return 1;
    }
    if (strcmp(name, "dense") == 0 || strcmp(name, "long") == 0)
        printf("gen_cases: %s: streams of %zu to %zu words\n", name, shortest, longest);
    if (strcmp(name, "edges") == 0)
        printf("gen_cases: %s: first windows clamped at 0 %u and at %d %u, walks to 0 %u and to %d %u\n",
               name, summary->clamped_low, EDEC_BASE_MAX, summary->clamped_high, summary->walked_low,
               EDEC_BASE_MAX, summary->walked_high);
    if (strcmp(name, "streams") == 0)
        printf("gen_cases: %s: %u streams without halfwords\n", name, summary->plain_streams);
    return 0;
}

/* Judge a schedule's steps by the model's count rule; returns the number of streams that start */
static unsigned run_schedule(const count_step *schedule, size_t steps, count_result *result, unsigned *stream_count)
{
    edec_latent_count reg;
    unsigned streams = 0;
    size_t i;

    edec_latent_count_reset(&reg);
    for (i = 0; i < steps; i++) {
        result[i].operation = schedule[i].operation;
        result[i].value = schedule[i].value;
        result[i].refused = 0;
        if (schedule[i].operation == COUNT_WRITE) {
            result[i].refused = edec_latent_count_write(&reg, schedule[i].value);
        } else if (schedule[i].operation == COUNT_EACH) {
            edec_latent_count_each(&reg, (int)schedule[i].value);
        } else {
            uint32_t taken = edec_latent_count_take(&reg);

            result[i].value = taken;
            if (taken != 0 && streams < STREAMS_MAX)
                stream_count[streams++] = taken;
        }
        result[i].pending = reg.pending;
        result[i].count = reg.count;
    }
    return streams;
}

/* Check that a schedule gives the streams and outcomes that its case promises */
static int check_schedule(const char *name, const count_result *result, size_t steps, const unsigned *stream_count,
                          unsigned streams)
{
    static const unsigned expected[] = {1000, 600, 1024, 300, 300, 100, 37};
    unsigned refused = 0;
    unsigned written_while_running = 0;
    unsigned waiting = 0;
    size_t i;

    for (i = 0; i < steps; i++) {
        refused += (unsigned)result[i].refused;
        if (result[i].operation == COUNT_START && result[i].value == 0)
            waiting++;
        if (result[i].operation == COUNT_WRITE && !result[i].refused && i > 0)
            for (size_t j = 0; j < i; j++)
                if (result[j].operation == COUNT_START) {
                    written_while_running++;
                    break;
                }
    }
    if (streams != sizeof expected / sizeof expected[0]) {
        fprintf(stderr, "gen_cases: %s: %u streams start, not %zu\n", name, streams,
                sizeof expected / sizeof expected[0]);
        return 1;
    }
    for (i = 0; i < streams; i++) {
        if (stream_count[i] != expected[i]) {
            fprintf(stderr, "gen_cases: %s: stream %zu takes %u latents, not %u\n", name, i, stream_count[i],
                    expected[i]);
            return 1;
        }
    }
    if (refused < 3 || written_while_running < 3 || waiting != 1) {
        fprintf(stderr, "gen_cases: %s: %u writes refused, %u written behind a stream start, %u streams waiting\n",
                name, refused, written_while_running, waiting);
        return 1;
    }
    printf("gen_cases: %s: streams of %u, %u, %u, %u, %u, %u and %u latents, %u writes refused, %u stream waiting\n",
           name, stream_count[0], stream_count[1], stream_count[2], stream_count[3], stream_count[4], stream_count[5],
           stream_count[6], refused, waiting);
    return 0;
}

static int generate_case(const case_spec *spec, const char *root)
{
    uint64_t random = edec_random_seed(spec->seed);
    unsigned stream_count[STREAMS_MAX];
    count_result result[STREAMS_MAX];
    unsigned streams = spec->streams;
    size_t latents = 0;
    size_t capacity = 0;
    size_t first;
    case_data data;
    word_list stream;
    decode_summary summary;
    char path[1024];
    FILE *file;
    size_t n;
    unsigned s;
    int errors;

    /* Stream lengths: one count for every stream, or the counts that a LATENT_COUNT schedule gives */
    if (spec->schedule != NULL) {
        if (spec->schedule_steps > STREAMS_MAX) {
            fprintf(stderr, "gen_cases: %s: schedule too long\n", spec->name);
            return 1;
        }
        streams = run_schedule(spec->schedule, spec->schedule_steps, result, stream_count);
        if (streams != spec->streams
            || check_schedule(spec->name, result, spec->schedule_steps, stream_count, streams) != 0)
            return 1;
    } else {
        for (s = 0; s < streams; s++)
            stream_count[s] = spec->latent_count;
    }
    for (s = 0; s < streams; s++) {
        latents += stream_count[s];
        capacity += EDEC_STREAM_WORDS_MAX(stream_count[s]);
    }

    printf("gen_cases: %s: building %zu latents in %u streams from seed %" PRIu64 "\n",
           spec->name, latents, streams, spec->seed);
    data.latents = latents;
    data.stream_latents = spec->latent_count;
    data.record = allocate(latents, sizeof *data.record);
    data.symbol = allocate(latents, 1);
    data.last = allocate(latents, 1);
    spec->build(&data, &random);

    /* Encode each stream */
    stream.count = 0;
    stream.word = allocate(capacity, sizeof(uint64_t));
    stream.flag = allocate(capacity, 1);
    first = 0;
    for (s = 0; s < streams; s++) {
        size_t words = edec_encode(data.record + first, data.symbol + first, stream_count[s],
                                   stream.word + stream.count, capacity - stream.count);

        if (words == 0) {
            fprintf(stderr, "gen_cases: %s: encoder out of space\n", spec->name);
            return 1;
        }
        stream.count += words;
        stream.flag[stream.count - 1] = 1;
        first += stream_count[s];
    }

    /* Decode the streams back and compare the symbols */
    errors = decode_streams(data.record, latents, &stream, stream_count, streams, &summary, NULL);
    for (n = 0; n < latents && errors == 0; n++) {
        if (summary.symbol[n] != data.symbol[n]) {
            fprintf(stderr, "gen_cases: %s: latent %zu decodes to symbol %d, not %d\n",
                    spec->name, n, summary.symbol[n], data.symbol[n]);
            errors++;
        }
    }
    errors += check_case(spec, &data, &summary, &stream);
    if (errors != 0)
        return errors;
    print_statistics(spec->name, &summary);

    /* Write the case folder */
    snprintf(path, sizeof path, "%s/%s", root, spec->name);
    make_folder(path);

    file = open_output(root, spec->name, "records.hex", spec->seed);
    for (n = 0; n < latents; n++) {
        edec_bits128 bits = edec_record_pack(&data.record[n]);

        fprintf(file, "%x%016" PRIx64 "%016" PRIx64 "\n", data.last[n], bits.high, bits.low);
    }
    close_output(file);

    file = open_output(root, spec->name, "stream.hex", spec->seed);
    for (n = 0; n < stream.count; n++)
        fprintf(file, "%x%016" PRIx64 "\n", stream.flag[n], stream.word[n]);
    close_output(file);

    file = open_output(root, spec->name, "latents.hex", spec->seed);
    for (n = 0; n < summary.output.count; n++)
        fprintf(file, "%x%016" PRIx64 "\n", summary.output.flag[n], summary.output.word[n]);
    close_output(file);

    /* A case of streams of different lengths gives 0 as its count and lists its schedule */
    file = open_output(root, spec->name, "summary.hex", spec->seed);
    fprintf(file, "%08zx\n%08zx\n%08zx\n%08" PRIx64 "\n%08" PRIx64 "\n%08" PRIx64 "\n%08x\n%08x\n",
            latents, stream.count, summary.output.count, summary.passes, summary.misses,
            summary.latents, spec->latent_count, streams);
    close_output(file);

    /*
     * Schedule lines: the operation (1 write, 2 stream start, 3 COUNT_EACH) in bits 63:60, the write refused in bit 56, the flag
     * after the step in bit 52, the value written or the count taken in bits 51:20 and the count after the step
     * in bits 19:0
     */
    if (spec->schedule != NULL) {
        file = open_output(root, spec->name, "counts.hex", spec->seed);
        for (n = 0; n < spec->schedule_steps; n++)
            fprintf(file, "%x%x%x%08" PRIx32 "%05" PRIx32 "\n", (unsigned)result[n].operation,
                    (unsigned)result[n].refused, (unsigned)result[n].pending, result[n].value, result[n].count);
        close_output(file);
    }

    printf("gen_cases: %s: wrote %zu records, %zu stream words, %zu output words\n",
           spec->name, latents, stream.count, summary.output.count);
    print_groups(spec->name, &data);

    free_summary(&summary);
    free(stream.word);
    free(stream.flag);
    free(data.record);
    free(data.symbol);
    free(data.last);
    return 0;
}

/* File input */

static int hex_digit(int c)
{
    if (c >= '0' && c <= '9')
        return c - '0';
    if (c >= 'a' && c <= 'f')
        return c - 'a' + 10;
    if (c >= 'A' && c <= 'F')
        return c - 'A' + 10;
    return -1;
}

/* Read lines of exactly `digits` hex digits into up to three 64-bit parts, skipping // comments */
static int read_hex(const char *folder, const char *file, int digits, word_list *low, word_list *high)
{
    char path[1024];
    char line[LINE_MAX_LENGTH];
    size_t capacity = 1024;
    size_t number = 0;
    FILE *stream;

    snprintf(path, sizeof path, "%s/%s", folder, file);
    stream = fopen(path, "r");
    if (stream == NULL) {
        fprintf(stderr, "gen_cases: cannot read %s: %s\n", path, strerror(errno));
        return 1;
    }

    low->count = 0;
    low->word = allocate(capacity, sizeof(uint64_t));
    low->flag = allocate(capacity, 1);
    high->count = 0;
    high->word = allocate(capacity, sizeof(uint64_t));
    high->flag = NULL;

    while (fgets(line, sizeof line, stream) != NULL) {
        size_t length = strcspn(line, "\r\n");
        uint64_t part[3] = {0, 0, 0};
        int i;

        number++;
        if (strncmp(line, "//", 2) == 0)
            continue;
        if (length != (size_t)digits) {
            fprintf(stderr, "gen_cases: %s line %zu: expected %d hex digits\n", path, number, digits);
            fclose(stream);
            return 1;
        }
        for (i = 0; i < digits; i++) {
            int value = hex_digit(line[i]);
            int from_right = digits - 1 - i;

            if (value < 0) {
                fprintf(stderr, "gen_cases: %s line %zu: not a hex digit\n", path, number);
                fclose(stream);
                return 1;
            }
            part[from_right / 16] |= (uint64_t)value << (4 * (from_right % 16));
        }
        if (part[2] > 1 || (digits == 17 && part[1] > 1)) {
            fprintf(stderr, "gen_cases: %s line %zu: flag digit above 1\n", path, number);
            fclose(stream);
            return 1;
        }

        if (low->count == capacity) {
            capacity *= 2;
            low->word = realloc(low->word, capacity * sizeof(uint64_t));
            low->flag = realloc(low->flag, capacity);
            high->word = realloc(high->word, capacity * sizeof(uint64_t));
            if (low->word == NULL || low->flag == NULL || high->word == NULL) {
                fprintf(stderr, "gen_cases: out of memory\n");
                exit(EXIT_FAILURE);
            }
        }
        low->word[low->count] = part[0];
        high->word[low->count] = part[1];
        low->flag[low->count] = (uint8_t)(digits == 33 ? part[2] : part[1]);
        low->count++;
        high->count++;
    }
    fclose(stream);
    return 0;
}

static void free_list(word_list *list)
{
    free(list->word);
    free(list->flag);
}

/* Read a committed schedule, judge its steps again and compare the outcomes */
static int verify_schedule(const char *folder, unsigned *stream_count, unsigned *streams)
{
    word_list lines, high;
    count_step step[STREAMS_MAX];
    count_result result[STREAMS_MAX];
    int errors = 0;
    size_t n;

    if (read_hex(folder, "counts.hex", 16, &lines, &high))
        return 1;
    if (lines.count == 0 || lines.count > STREAMS_MAX) {
        fprintf(stderr, "gen_cases: %s: counts.hex has %zu steps\n", folder, lines.count);
        return 1;
    }
    for (n = 0; n < lines.count; n++) {
        step[n].operation = (enum count_operation)(lines.word[n] >> 60);
        step[n].value = (uint32_t)(lines.word[n] >> 20);
        if (step[n].operation != COUNT_WRITE && step[n].operation != COUNT_START && step[n].operation != COUNT_EACH) {
            fprintf(stderr, "gen_cases: %s: counts.hex step %zu has operation %d\n", folder, n, step[n].operation);
            return 1;
        }
    }
    *streams = run_schedule(step, lines.count, result, stream_count);
    for (n = 0; n < lines.count; n++) {
        uint64_t line = ((uint64_t)result[n].operation << 60) | ((uint64_t)result[n].refused << 56)
                      | ((uint64_t)result[n].pending << 52) | ((uint64_t)result[n].value << 20) | result[n].count;

        if (line != lines.word[n]) {
            fprintf(stderr, "gen_cases: %s: counts.hex step %zu is %016" PRIx64 ", the model gives %016" PRIx64 "\n",
                    folder, n, lines.word[n], line);
            errors++;
        }
    }
    free_list(&lines);
    free(high.word);
    return errors;
}

/* Decode a committed case folder and compare it with its own expected files */
static int verify_folder(const char *folder, FILE *trace)
{
    word_list records, records_high, stream, stream_high, latents, latents_high, summary, summary_high;
    edec_record *record;
    decode_summary decoded;
    uint64_t expected[SUMMARY_FIELDS];
    uint64_t found[SUMMARY_FIELDS];
    unsigned stream_count[STREAMS_MAX];
    unsigned streams;
    size_t total;
    size_t n;
    int errors = 0;

    if (read_hex(folder, "records.hex", 33, &records, &records_high)
        || read_hex(folder, "stream.hex", 17, &stream, &stream_high)
        || read_hex(folder, "latents.hex", 17, &latents, &latents_high)
        || read_hex(folder, "summary.hex", 8, &summary, &summary_high))
        return 1;

    if (summary.count != SUMMARY_FIELDS) {
        fprintf(stderr, "gen_cases: %s: summary has %zu lines\n", folder, summary.count);
        return 1;
    }
    for (n = 0; n < SUMMARY_FIELDS; n++)
        expected[n] = summary.word[n];
    if (expected[7] == 0 || expected[7] > STREAMS_MAX) {
        fprintf(stderr, "gen_cases: %s: %" PRIu64 " streams\n", folder, expected[7]);
        return 1;
    }

    /* Stream lengths: one count, or a schedule judged again by the model's count rule */
    streams = (unsigned)expected[7];
    if (expected[6] != 0) {
        for (n = 0; n < streams; n++)
            stream_count[n] = (unsigned)expected[6];
    } else if (verify_schedule(folder, stream_count, &streams) != 0) {
        return 1;
    }
    total = 0;
    for (n = 0; n < streams; n++)
        total += stream_count[n];
    if (streams != expected[7] || records.count != total) {
        fprintf(stderr, "gen_cases: %s: %zu records for %u streams of %zu latents in all\n", folder, records.count,
                streams, total);
        return 1;
    }

    /* Check that the last record closes its group */
    if (records.count > 0 && !records.flag[records.count - 1]) {
        size_t length = 0;

        for (n = 0; n < records.count; n++)
            length = (n > 0 && (records.flag[n - 1] || length == GROUP_MAX)) ? 1 : length + 1;
        if (length != GROUP_MAX) {
            fprintf(stderr, "gen_cases: %s: last group is open\n", folder);
            errors++;
        }
    }

    record = allocate(records.count, sizeof *record);
    for (n = 0; n < records.count; n++) {
        edec_bits128 bits;

        bits.low = records.word[n];
        bits.high = records_high.word[n];
        edec_record_unpack(bits, &record[n]);
    }

    errors += decode_streams(record, records.count, &stream, stream_count, streams, &decoded, trace);
    if (errors != 0)
        return errors;

    /* Compare output words */
    if (decoded.output.count != latents.count) {
        fprintf(stderr, "gen_cases: %s: %zu output words decoded, %zu expected\n",
                folder, decoded.output.count, latents.count);
        errors++;
    }
    for (n = 0; n < decoded.output.count && n < latents.count; n++) {
        if (decoded.output.word[n] != latents.word[n] || decoded.output.flag[n] != latents.flag[n]) {
            fprintf(stderr, "gen_cases: %s: output word %zu is %x%016" PRIx64 ", expected %x%016" PRIx64 "\n",
                    folder, n, decoded.output.flag[n], decoded.output.word[n], latents.flag[n],
                    latents.word[n]);
            errors++;
        }
    }

    /* Compare the summary */
    found[0] = records.count;
    found[1] = stream.count;
    found[2] = decoded.output.count;
    found[3] = decoded.passes;
    found[4] = decoded.misses;
    found[5] = decoded.latents;
    found[6] = expected[6];
    found[7] = decoded.streams;
    for (n = 0; n < SUMMARY_FIELDS; n++) {
        if (found[n] != expected[n]) {
            fprintf(stderr, "gen_cases: %s: summary line %zu is %" PRIu64 ", decoded %" PRIu64 "\n",
                    folder, n, expected[n], found[n]);
            errors++;
        }
    }

    if (errors == 0)
        print_statistics(folder, &decoded);
    free_summary(&decoded);
    free(record);
    free_list(&records);
    free_list(&stream);
    free_list(&latents);
    free_list(&summary);
    free(records_high.word);
    free(stream_high.word);
    free(latents_high.word);
    free(summary_high.word);
    return errors;
}

static void usage(void)
{
    fprintf(stderr, "usage: gen_cases generate ROOT | verify ROOT | trace CASE_FOLDER\n");
}

int main(int argc, char **argv)
{
    char folder[1024];
    int failed = 0;
    size_t i;

    if (argc != 3) {
        usage();
        return EXIT_FAILURE;
    }

    if (strcmp(argv[1], "generate") == 0) {
        make_folder(argv[2]);
        for (i = 0; i < CASE_COUNT; i++) {
            if (generate_case(&cases[i], argv[2]) != 0) {
                fprintf(stderr, "gen_cases: %s: FAIL\n", cases[i].name);
                failed++;
            }
        }
        printf("gen_cases: generated %d cases, %d failed\n", (int)(CASE_COUNT - (size_t)failed), failed);
    } else if (strcmp(argv[1], "verify") == 0) {
        for (i = 0; i < CASE_COUNT; i++) {
            snprintf(folder, sizeof folder, "%s/%s", argv[2], cases[i].name);
            if (verify_folder(folder, NULL) != 0) {
                fprintf(stderr, "gen_cases: %s: FAIL\n", folder);
                failed++;
            }
        }
        printf("verify: %d passed, %d failed\n", (int)(CASE_COUNT - (size_t)failed), failed);
    } else if (strcmp(argv[1], "trace") == 0) {
        failed = verify_folder(argv[2], stdout) != 0;
    } else {
        usage();
        return EXIT_FAILURE;
    }
    return failed == 0 ? EXIT_SUCCESS : EXIT_FAILURE;
}
