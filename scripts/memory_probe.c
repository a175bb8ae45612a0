/* ============================================================================
 * memory_probe.c    Latency of dependent memory loads on the build machine
 * ============================================================================
 *
 * Usage: memory_probe
 * Follows one random cycle through buffers of 4 MiB, 64 MiB and 1 GiB, once
 * in 4 KiB pages and once in 2 MiB pages, and prints the mean time of one
 * load, so that one build machine can be compared with another before a
 * long sign-off run, whose constraint audit searched several times more
 * slowly on a machine with slow memory (run record constraint_audit,
 * section 9). Exits 1 if a buffer can't be had or the kernel grants under
 * half the 2 MiB pages asked for.
 */

#define _GNU_SOURCE
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/mman.h>
#include <time.h>

#define HUGE_PAGE (2u << 20)
#define LOADS     20000000L

static uint64_t rng_state = 0x9e3779b97f4a7c15ull;

static uint64_t next_random(void)
{
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
}

/* Kibibytes of the calling process held in 2 MiB pages. */
static long huge_kib(void)
{
    FILE *file = fopen("/proc/self/smaps_rollup", "r");
    char line[256];
    long kib = -1;

    if (file == NULL)
        return -1;
    while (fgets(line, sizeof line, file) != NULL)
        if (sscanf(line, "AnonHugePages: %ld kB", &kib) == 1)
            break;
    fclose(file);
    return kib;
}

/* Mean nanoseconds of one load along a random cycle of BYTES, or -1. */
static double probe(size_t bytes, int huge, long *huge_held)
{
    size_t count = bytes / sizeof(size_t);
    char *region = mmap(NULL, bytes + HUGE_PAGE, PROT_READ | PROT_WRITE,
                        MAP_PRIVATE | MAP_ANONYMOUS, -1, 0);
    size_t *next;
    struct timespec start, end;
    size_t at = 0;
    double ns;

    if (region == MAP_FAILED)
        return -1.0;
    /* start on a 2 MiB boundary so that every page can be a large one */
    next = (size_t *)(((uintptr_t)region + HUGE_PAGE - 1) & ~(uintptr_t)(HUGE_PAGE - 1));
    if (madvise(next, bytes, huge ? MADV_HUGEPAGE : MADV_NOHUGEPAGE) != 0) {
        munmap(region, bytes + HUGE_PAGE);
        return -1.0;
    }
    /* Sattolo's shuffle: one cycle through every slot */
    for (size_t i = 0; i < count; i++)
        next[i] = i;
    for (size_t i = count - 1; i > 0; i--) {
        size_t j = next_random() % i;
        size_t keep = next[i];
        next[i] = next[j];
        next[j] = keep;
    }
    *huge_held = huge_kib();
    clock_gettime(CLOCK_MONOTONIC, &start);
    for (long i = 0; i < LOADS; i++)
        at = next[at];
    clock_gettime(CLOCK_MONOTONIC, &end);
    ns = ((end.tv_sec - start.tv_sec) * 1e9 + (end.tv_nsec - start.tv_nsec)) / LOADS;
    /* keep the chain live */
    if (at == count)
        ns = -1.0;
    munmap(region, bytes + HUGE_PAGE);
    return ns;
}

int main(void)
{
    static const size_t sizes[] = { 4u << 20, 64u << 20, 1u << 30 };
    static const char *names[] = { "4 MiB", "64 MiB", "1 GiB" };
    int status = 0;

    printf("%-8s %16s %16s %14s\n", "buffer", "4 KiB pages (ns)", "2 MiB pages (ns)",
           "2 MiB held (MiB)");
    for (int i = 0; i < 3; i++) {
        long small_held, huge_held;
        double small = probe(sizes[i], 0, &small_held);
        double huge = probe(sizes[i], 1, &huge_held);

        if (small < 0 || huge < 0) {
            printf("%-8s buffer or page advice refused\n", names[i]);
            status = 1;
            continue;
        }
        printf("%-8s %16.1f %16.1f %14ld\n", names[i], small, huge, huge_held / 1024);
        if (huge_held * 1024L < (long)(sizes[i] / 2)) {
            printf("%-8s the kernel granted under half the 2 MiB pages asked for\n", names[i]);
            status = 1;
        }
    }
    return status;
}
