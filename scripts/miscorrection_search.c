/* Row miscorrection search */

#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define ROW_LENGTH 592
#define DATA_BITS 512
#define FIELD_ORDER 1023
#define MAX_ERRORS 12

static int exp_table[2 * FIELD_ORDER];
static int log_table[FIELD_ORDER + 1];
static uint64_t random_state;

static uint64_t next_random(void)
{
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 0x2545F4914F6CDD1DULL;
}

static int multiply(int a, int b)
{
    if (a == 0 || b == 0)
        return 0;
    return exp_table[log_table[a] + log_table[b]];
}

static int divide(int a, int b)
{
    if (a == 0)
        return 0;
    return exp_table[(log_table[a] - log_table[b] + FIELD_ORDER) % FIELD_ORDER];
}

/* Berlekamp-Massey over values[0 .. count - 1]; returns L */
static int berlekamp_massey(const int *values, int count, int *locator)
{
    int previous[20] = {1};
    int saved[20];
    int length = 0;
    int shift = 1;
    int previous_discrepancy = 1;

    memset(locator, 0, 20 * sizeof(int));
    locator[0] = 1;
    for (int n = 0; n < count; n++) {
        int discrepancy = values[n];
        for (int i = 1; i <= length; i++)
            discrepancy ^= multiply(locator[i], values[n - i]);
        if (discrepancy == 0) {
            shift++;
            continue;
        }
        int scale = divide(discrepancy, previous_discrepancy);
        memcpy(saved, locator, sizeof(saved));
        for (int k = 0; k + shift < 20; k++)
            locator[k + shift] ^= multiply(scale, previous[k]);
        if (2 * length <= n) {
            length = n + 1 - length;
            memcpy(previous, saved, sizeof(previous));
            previous_discrepancy = discrepancy;
            shift = 1;
        } else {
            shift++;
        }
    }
    return length;
}

/* Sent positions s in 0..591 with locator(alpha^-(591 - s)) = 0 */
static int find_roots(const int *locator, int length, int *roots)
{
    int count = 0;
    for (int s = 0; s < ROW_LENGTH; s++) {
        int exponent = ROW_LENGTH - 1 - s;
        int total = locator[0];
        for (int k = 1; k <= length; k++) {
            if (locator[k])
                total ^= exp_table[(log_table[locator[k]] + FIELD_ORDER * 16 - k * exponent) % FIELD_ORDER];
        }
        if (total == 0) {
            if (count < MAX_ERRORS)
                roots[count] = s;
            count++;
        }
    }
    return count;
}

/* Decode at power t; returns the number of roots when ok, else -1 */
static int decode(const int *syndromes, int t, int *locator, int *roots, int *length)
{
    *length = berlekamp_massey(syndromes + 1, 2 * t, locator);
    if (*length > t)
        return -1;
    int count = find_roots(locator, *length, roots);
    return (count == *length) ? count : -1;
}

static int same_set(const int *a, int a_count, const int *b, int b_count)
{
    if (a_count != b_count)
        return 0;
    for (int i = 0; i < a_count; i++) {
        int found = 0;
        for (int j = 0; j < b_count; j++)
            found |= (a[i] == b[j]);
        if (!found)
            return 0;
    }
    return 1;
}

int main(int argc, char **argv)
{
    if (argc != 7) {
        fprintf(stderr, "usage: %s LEVEL ERRORS ZERO COUNT SEED TRIALS\n", argv[0]);
        return 2;
    }
    int level = atoi(argv[1]);
    int errors = atoi(argv[2]);
    int zero = atoi(argv[3]);
    int wanted = atoi(argv[4]);
    random_state = strtoull(argv[5], NULL, 10) * 0x9E3779B97F4A7C15ULL + 1;
    long long trial_limit = atoll(argv[6]);
    int other = (level == 1) ? ((zero == 9) ? 11 : 9) : ((zero == 13) ? 15 : 13);
    int t = 2 * level + 2;

    if ((level == 1 && zero != 9 && zero != 11) || (level == 2 && zero != 13 && zero != 15) || level < 1 || level > 2
        || errors < 1 || errors > MAX_ERRORS) {
        fprintf(stderr, "bad arguments\n");
        return 2;
    }

    /* build the field tables for x^10 + x^3 + 1 */
    int value = 1;
    for (int power = 0; power < FIELD_ORDER; power++) {
        exp_table[power] = value;
        exp_table[power + FIELD_ORDER] = value;
        log_table[value] = power;
        value <<= 1;
        if (value & 0x400)
            value ^= 0x409;
    }

    int found = 0;
    long long trials = 0;
    while (found < wanted && trials < trial_limit) {
        int positions[MAX_ERRORS];
        int syndromes[17];
        int predicted[17];
        int locator[20];
        int roots[MAX_ERRORS];
        int length;

        trials++;
        if (trials % 50000000 == 0) {
            fprintf(stderr, "  %lld trials, %d found\n", trials, found);
            fflush(stderr);
        }

        /* draw distinct data positions */
        for (int i = 0; i < errors; i++) {
            int repeated;
            do {
                positions[i] = (int)(next_random() % DATA_BITS);
                repeated = 0;
                for (int j = 0; j < i; j++)
                    repeated |= (positions[j] == positions[i]);
            } while (repeated);
        }

        /* syndromes S1 to S16 of the error */
        for (int j = 1; j <= 16; j++) {
            int total = 0;
            for (int i = 0; i < errors; i++)
                total ^= exp_table[(j * (ROW_LENGTH - 1 - positions[i])) % FIELD_ORDER];
            syndromes[j] = total;
        }

        /* predict the roots' higher power sums before searching them */
        length = berlekamp_massey(syndromes + 1, 2 * t, locator);
        if (length > t || length == 0)
            continue;
        memcpy(predicted, syndromes, sizeof(predicted));
        for (int k = 2 * t + 1; k <= 16; k++) {
            int total = 0;
            for (int i = 1; i <= length; i++)
                total ^= multiply(locator[i], predicted[k - i]);
            predicted[k] = total;
        }
        if (predicted[zero] != syndromes[zero] || predicted[other] == syndromes[other])
            continue;

        int count = find_roots(locator, length, roots);
        if (count != length || same_set(roots, count, positions, errors))
            continue;

        /* check last that a level-2 pattern fails level 1, because that search is slow */
        if (level == 2) {
            int level1_locator[20];
            int level1_roots[MAX_ERRORS];
            int level1_length;
            if (decode(syndromes, 4, level1_locator, level1_roots, &level1_length) >= 0)
                continue;
        }

        found++;
        printf("errors %d", errors);
        for (int i = 0; i < errors; i++)
            printf(" %d", positions[i]);
        printf("\nroots %d", count);
        for (int i = 0; i < count; i++)
            printf(" %d", roots[i]);
        printf("\ntrials %lld\n", trials);
        fflush(stdout);
    }
    fprintf(stderr, "  %lld trials, %d found\n", trials, found);
    return 0;
}
