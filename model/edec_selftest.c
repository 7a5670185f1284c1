/* Kunzum-EDEC model self-test */

#include "edec_model.h"

#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

static int failures;

static void fail(const char *test, const char *message, long a, long b)
{
    if (failures < 20)
        printf("selftest: %s: FAIL %s (%ld, %ld)\n", test, message, a, b);
    failures++;
}

static edec_record random_record(uint64_t *random)
{
    edec_bits128 bits;
    edec_record record;

    bits.low = edec_random_next(random);
    bits.high = edec_random_next(random);
    edec_record_unpack(bits, &record);
    return record;
}

/* Weights summing to 4,095, sigma between 1/64 and 8 bins */
static edec_record well_formed_record(uint64_t *random)
{
    edec_record record;
    int split_low = edec_random_range(random, 0, EDEC_WEIGHT_MAX);
    int split_high = edec_random_range(random, split_low, EDEC_WEIGHT_MAX);
    int i;

    record.weight[0] = (unsigned)split_low;
    record.weight[1] = (unsigned)(split_high - split_low);
    record.weight[2] = (unsigned)(EDEC_WEIGHT_MAX - split_high);
    for (i = 0; i < EDEC_COMPONENTS; i++) {
        record.mean[i] = edec_random_range(random, -32768, 32767);
        record.inv_scale[i] = (unsigned)edec_random_range(random, 32, EDEC_INV_SCALE_MAX);
    }
    record.reserved = 0;
    return record;
}

/* Check the typed-in table against floor(4,095 x Phi(-4 + j / 8) + 1/2) */
static void test_cdf_table(void)
{
    const char *name = "cdf table";
    int j;

    for (j = 0; j < EDEC_CDF_POINTS; j++) {
        double z = -4.0 + j / 8.0;
        double value = 4095.0 * 0.5 * erfc(-z / sqrt(2.0)) + 0.5;
        double rounded = floor(value);
        double margin = value - rounded;

        if (margin > 0.5)
            margin = 1.0 - margin;
        if ((long)rounded != edec_cdf_table[j])
            fail(name, "entry differs from the formula", j, edec_cdf_table[j]);

        /* Only z = 0 lands exactly on a rounding boundary, and there the double result is exact */
        if (j != 32 && margin < 1e-6)
            fail(name, "entry too close to a rounding boundary", j, edec_cdf_table[j]);
    }
    for (j = 0; j < EDEC_CDF_POINTS - 1; j++) {
        int slope = edec_cdf_table[j + 1] - edec_cdf_table[j];

        if (slope < 0 || slope > 204)
            fail(name, "slope outside 0 to 204", j, slope);
    }
    printf("selftest: %s checked, %d entries\n", name, EDEC_CDF_POINTS);
}

static void test_cdf_pwl(void)
{
    const char *name = "cdf pwl";
    unsigned previous = 0;
    int32_t z;

    for (z = -3000; z <= 3000; z++) {
        unsigned value = edec_cdf_pwl(z);

        if (value < previous)
            fail(name, "decreasing", z, value);
        if (value > 4095)
            fail(name, "above 4,095", z, value);
        previous = value;
    }
    if (edec_cdf_pwl(-1025) != 0 || edec_cdf_pwl(-8388608) != 0)
        fail(name, "low clamp", -1025, edec_cdf_pwl(-1025));
    if (edec_cdf_pwl(1024) != 4095 || edec_cdf_pwl(16777215) != 4095)
        fail(name, "high clamp", 1024, edec_cdf_pwl(1024));
    if (edec_cdf_pwl(-1024) != edec_cdf_table[0] || edec_cdf_pwl(0) != 2048)
        fail(name, "segment start", 0, edec_cdf_pwl(0));
    if (edec_cdf_pwl(-128) != 1263 || edec_cdf_pwl(-113) != 1350)
        fail(name, "interpolation", -113, edec_cdf_pwl(-113));
    printf("selftest: %s checked over z = -3000 to 3000\n", name);
}

static void test_record_fields(void)
{
    const char *name = "record fields";
    uint64_t random = edec_random_seed(11);
    edec_record record;
    edec_bits128 bits;
    int i;

    for (i = 0; i < 100000; i++) {
        edec_bits128 again;

        bits.low = edec_random_next(&random);
        bits.high = edec_random_next(&random);
        edec_record_unpack(bits, &record);
        again = edec_record_pack(&record);
        if (again.low != bits.low || again.high != bits.high)
            fail(name, "pack does not invert unpack", i, 0);
    }

    /* Place one field at a time */
    memset(&record, 0, sizeof record);
    record.weight[1] = 0xABC;
    bits = edec_record_pack(&record);
    if (bits.low != UINT64_C(0xABC) << 12 || bits.high != 0)
        fail(name, "weight[1] not at bits 23:12", 0, 0);

    memset(&record, 0, sizeof record);
    record.mean[1] = -2;
    bits = edec_record_pack(&record);
    if (bits.low != UINT64_C(0xFFE) << 52 || bits.high != 0xF)
        fail(name, "mean[1] not at bits 67:52", 0, 0);

    memset(&record, 0, sizeof record);
    record.inv_scale[0] = 0x3FFF;
    bits = edec_record_pack(&record);
    if (bits.low != 0 || bits.high != UINT64_C(0x3FFF) << 20)
        fail(name, "inv_scale[0] not at bits 97:84", 0, 0);

    memset(&record, 0, sizeof record);
    record.inv_scale[2] = 1;
    record.reserved = 3;
    bits = edec_record_pack(&record);
    if (bits.low != 0 || bits.high != ((UINT64_C(1) << 48) | (UINT64_C(3) << 62)))
        fail(name, "inv_scale[2] or reserved misplaced", 0, 0);

    printf("selftest: %s checked\n", name);
}

/* Expected values computed from the arithmetic rules outside this model */
static void test_known_values(void)
{
    static const struct {
        unsigned weight[3];
        int mean[3];
        unsigned inv_scale[3];
        int first_base;
        uint32_t value[8];
    } known[] = {
        {{4095, 0, 0}, {0, 0, 0}, {256, 0, 0}, 125,
         {1, 64, 100, 20252, 45252, 61012, 65448, 65503}},
        {{2000, 1500, 595}, {-1000, 3000, 25000}, {100, 700, 43}, 121,
         {1, 64, 100, 29045, 30618, 31436, 55967, 65502}},
        {{4095, 4095, 4095}, {-32768, 32767, 0}, {16383, 0, 5000}, 0,
         {65281, 65344, 65380, 65408, 65409, 65410, 65480, 65535}},
        {{0, 0, 0}, {0, 0, 0}, {0, 0, 0}, 125,
         {1, 64, 100, 128, 129, 130, 200, 255}},
        {{1365, 1365, 1365}, {-5000, 5000, 77}, {256, 256, 256}, 105,
         {1, 64, 100, 26486, 34464, 41104, 65446, 65501}},
    };
    static const int edges[8] = {1, 64, 100, 128, 129, 130, 200, 255};
    const char *name = "known values";
    size_t r;
    int i;

    if (edec_offset(0, 256, 128) != -128 || edec_offset(1, 256, 128) != -129)
        fail(name, "offset", edec_offset(0, 256, 128), edec_offset(1, 256, 128));
    if (edec_rounded_mean(-32768) != 0 || edec_rounded_mean(32767) != 255 || edec_rounded_mean(-128) != 128
        || edec_rounded_mean(-129) != 127 || edec_rounded_mean(127) != 128 || edec_rounded_mean(128) != 129)
        fail(name, "rounded mean", edec_rounded_mean(-129), edec_rounded_mean(128));

    for (r = 0; r < sizeof known / sizeof known[0]; r++) {
        edec_record record;

        for (i = 0; i < EDEC_COMPONENTS; i++) {
            record.weight[i] = known[r].weight[i];
            record.mean[i] = known[r].mean[i];
            record.inv_scale[i] = known[r].inv_scale[i];
        }
        record.reserved = 0;

        if (EDEC_COLUMNS == 8 && edec_first_base(&record) != known[r].first_base)
            fail(name, "first base", (long)r, edec_first_base(&record));
        for (i = 0; i < 8; i++)
            if (edec_edge_value(&record, edges[i]) != known[r].value[i])
                fail(name, "edge value", (long)r, edges[i]);
    }
    printf("selftest: %s checked, %d records\n", name, (int)(sizeof known / sizeof known[0]));
}

static int fits_signed(int64_t value, int bits)
{
    int64_t limit = INT64_C(1) << (bits - 1);

    return value >= -limit && value < limit;
}

/* The stepped offsets of a pass must give the same edge values as the direct formula */
static void test_window(void)
{
    const char *name = "window";
    uint64_t random = edec_random_seed(12);
    int records = 0;
    int r;

    for (r = 0; r < 3000; r++) {
        edec_record record = (r % 2) ? random_record(&random) : well_formed_record(&random);
        uint32_t value[EDEC_COLUMNS];
        int base;
        int k;
        int i;

        if (r == 0) {
            for (i = 0; i < EDEC_COMPONENTS; i++) {
                record.mean[i] = i == 0 ? -32768 : 32767;
                record.inv_scale[i] = EDEC_INV_SCALE_MAX;
            }
        }

        for (base = 0; base <= EDEC_BASE_MAX; base++) {
            edec_window(&record, base, value);
            for (k = 0; k < EDEC_COLUMNS; k++)
                if (value[k] != edec_edge_value(&record, base + k))
                    fail(name, "window differs from edge value", base, k);
            for (i = 0; i < EDEC_COMPONENTS; i++) {
                int64_t first = edec_offset(record.mean[i], record.inv_scale[i], base);
                int64_t last = first + (int64_t)(EDEC_COLUMNS - 1) * record.inv_scale[i];

                if (!fits_signed(first, 24))
                    fail(name, "first offset beyond 24 bits", base, (long)first);
                if (!fits_signed(last, 25))
                    fail(name, "column offset beyond 25 bits", base, (long)last);
            }
        }
        records++;
    }
    printf("selftest: %s checked, %d records at every base\n", name, records);
}

static void test_cdf_properties(void)
{
    const char *name = "cdf properties";
    uint64_t random = edec_random_seed(13);
    uint32_t cdf[EDEC_EDGES];
    int r;

    for (r = 0; r < 20000; r++) {
        int well_formed = r % 2;
        edec_record record = well_formed ? well_formed_record(&random) : random_record(&random);
        int edge;

        edec_cdf(&record, cdf);
        if (cdf[0] != 0 || cdf[EDEC_EDGES - 1] != EDEC_TOTAL)
            fail(name, "end edges", r, (long)cdf[EDEC_EDGES - 1]);
        for (edge = 1; edge < EDEC_EDGES; edge++) {
            if (cdf[edge] <= cdf[edge - 1])
                fail(name, "not strictly increasing", r, edge);
            if (well_formed && edge < EDEC_EDGES - 1 && cdf[edge] - (uint32_t)edge > 65248)
                fail(name, "well-formed record above 65,248", r, edge);
        }
    }
    printf("selftest: %s checked, %d records\n", name, r);
}

/* Search every slot of a record and compare with a lookup in the whole CDF */
static void test_search(void)
{
    const char *name = "search";
    uint64_t random = edec_random_seed(14);
    uint32_t cdf[EDEC_EDGES];
    long searches = 0;
    int most = 0;
    int r;

    for (r = 0; r < 60; r++) {
        edec_record record = (r % 3 == 0) ? random_record(&random) : well_formed_record(&random);
        int symbol = 0;
        uint32_t slot;

        if (r == 1)
            memset(record.inv_scale, 0, sizeof record.inv_scale);
        edec_cdf(&record, cdf);

        for (slot = 0; slot < EDEC_TOTAL; slot++) {
            edec_search_result result;
            int first = edec_first_base(&record);

            while (cdf[symbol + 1] <= slot)
                symbol++;
            edec_search(&record, slot, &result);
            searches++;
            if (result.passes > most)
                most = result.passes;

            if (result.symbol != symbol)
                fail(name, "wrong symbol", r, (long)slot);
            if (result.low != cdf[symbol] || result.frequency != cdf[symbol + 1] - cdf[symbol])
                fail(name, "wrong bin edges", r, (long)slot);
            if (result.passes < 1 || result.passes > EDEC_MAX_PASSES)
                fail(name, "pass count out of range", r, result.passes);
            if ((symbol >= first && symbol < first + EDEC_BINS_PER_PASS) != (result.passes == 1))
                fail(name, "first-window hit disagrees", r, (long)slot);
        }
    }
    printf("selftest: %s checked, %ld slots, at most %d passes\n", name, searches, most);
}

static int check_round_trip(const char *name, const edec_record *record, const uint8_t *symbol,
                            size_t count, uint64_t *word, size_t capacity)
{
    edec_decoder decoder;
    edec_search_result result;
    size_t words = edec_encode(record, symbol, count, word, capacity);
    size_t n;
    int i;

    if (words < EDEC_HEADER_WORDS) {
        fail(name, "encoder failed", (long)count, 0);
        return 0;
    }

    edec_decoder_start(&decoder, word, words);
    for (n = 0; n < count; n++) {
        int latent = edec_decode(&decoder, &record[n], &result);

        if (latent != (int)symbol[n] - 128)
            fail(name, "wrong latent", (long)n, latent);
    }
    for (i = 0; i < EDEC_STATES; i++)
        if (decoder.state[i] != EDEC_STATE_LOW)
            fail(name, "final state is not 65,536", i, (long)decoder.state[i]);
    if (EDEC_HEADER_WORDS + (decoder.halfwords_read + 3) / 4 != words)
        fail(name, "halfwords read do not fill the stream", (long)decoder.halfwords_read, (long)words);
    return (int)words;
}

/* Encode and decode streams of many lengths */
static void test_round_trip(void)
{
    const char *name = "round trip";
    static const size_t lengths[] = {1, 2, 3, 4, 5, 7, 8, 9, 31, 64, 100, 1000, 5000};
    uint64_t random = edec_random_seed(15);
    size_t most = 5000;
    edec_record *record = malloc(most * sizeof *record);
    uint8_t *symbol = malloc(most);
    size_t capacity = EDEC_STREAM_WORDS_MAX(most);
    uint64_t *word = malloc(capacity * sizeof *word);
    uint32_t cdf[EDEC_EDGES];
    int streams = 0;
    size_t t;
    size_t n;
    int i;

    if (record == NULL || symbol == NULL || word == NULL) {
        fail(name, "out of memory", 0, 0);
        return;
    }

    for (t = 0; t < 3 * sizeof lengths / sizeof lengths[0]; t++) {
        size_t count = lengths[t % (sizeof lengths / sizeof lengths[0])];
        int mode = (int)(t / (sizeof lengths / sizeof lengths[0]));

        /* Draw symbols from the record's distribution, uniformly, or as the rarest symbols */
        for (n = 0; n < count; n++) {
            record[n] = (n % 4 == 3) ? random_record(&random) : well_formed_record(&random);
            if (mode == 0) {
                uint32_t slot = edec_random_below(&random, EDEC_TOTAL);
                edec_search_result result;

                edec_search(&record[n], slot, &result);
                symbol[n] = (uint8_t)result.symbol;
            } else if (mode == 1) {
                symbol[n] = (uint8_t)edec_random_below(&random, EDEC_SYMBOLS);
            } else {
                int rarest = 0;

                edec_cdf(&record[n], cdf);
                for (i = 1; i < EDEC_SYMBOLS; i++)
                    if (cdf[i + 1] - cdf[i] < cdf[rarest + 1] - cdf[rarest])
                        rarest = i;
                symbol[n] = (uint8_t)rarest;
            }
        }
        check_round_trip(name, record, symbol, count, word, capacity);
        streams++;
    }

    /* Use one narrow record, which needs no renormalization */
    for (n = 0; n < 64; n++) {
        memset(&record[n], 0, sizeof record[n]);
        record[n].weight[0] = EDEC_WEIGHT_MAX;
        record[n].mean[0] = 256 * (int)(n % 7) - 768;
        record[n].inv_scale[0] = EDEC_INV_SCALE_MAX;
        symbol[n] = (uint8_t)(128 + n % 7 - 3);
    }
    if (check_round_trip(name, record, symbol, 64, word, capacity) != EDEC_HEADER_WORDS)
        fail(name, "narrow stream has halfwords", 64, 0);
    streams++;

    free(record);
    free(symbol);
    free(word);
    printf("selftest: %s checked, %d streams\n", name, streams);
}

static void test_stream_end(void)
{
    const char *name = "stream end";
    uint64_t word[3] = {UINT64_C(0x0000000200000001), UINT64_C(0x0000000400000003),
                        UINT64_C(0x4444333322221111)};
    edec_decoder decoder;

    if (edec_stream_halfword(word, 3, 0) != 0x1111 || edec_stream_halfword(word, 3, 3) != 0x4444)
        fail(name, "halfword order", 0, edec_stream_halfword(word, 3, 0));
    if (edec_stream_halfword(word, 3, 4) != 0 || edec_stream_halfword(word, 2, 0) != 0)
        fail(name, "halfword beyond the end is not zero", 4, edec_stream_halfword(word, 3, 4));

    edec_decoder_start(&decoder, word, 3);
    if (decoder.state[0] != 1 || decoder.state[1] != 2 || decoder.state[2] != 3 || decoder.state[3] != 4)
        fail(name, "initial states", (long)decoder.state[0], (long)decoder.state[3]);
    printf("selftest: %s checked\n", name);
}

int main(void)
{
    static void (*const tests[])(void) = {
        test_cdf_table, test_cdf_pwl, test_record_fields, test_known_values, test_window,
        test_cdf_properties, test_search, test_round_trip, test_stream_end,
    };
    int count = (int)(sizeof tests / sizeof tests[0]);
    int passed = 0;
    int i;

    printf("selftest: COLUMNS = %d, at most %d passes per latent\n", EDEC_COLUMNS, EDEC_MAX_PASSES);
    for (i = 0; i < count; i++) {
        int before = failures;

        tests[i]();
        if (failures == before)
            passed++;
    }

    printf("selftest: %d passed, %d failed\n", passed, count - passed);
    return passed == count ? EXIT_SUCCESS : EXIT_FAILURE;
}
