/* Hands the freed heap pages of a long detailed route back to the system.
 *
 * The detailed router's resident memory on this design is near the machine's: in a clean-checkout run at
 * 8 threads it reached 46.4 GB of 47.2 GB, and a malloc_trim(0) of the running process handed back 17.2 GB
 * of pages that the allocator held free (runs record "Clean-checkout run build/flowT").
 *
 * Preloaded into the router (LD_PRELOAD), this library starts one thread in the OpenROAD process that
 * wakes every ROUTE_TRIM_SECONDS (default 20), reads MemAvailable, and calls malloc_trim(0) when less than
 * ROUTE_TRIM_PERCENT (default 15) percent of the memory is available. A call that hands back less than
 * one percent of the memory makes the thread wait ROUTE_TRIM_BACKOFF (default 120) seconds before it
 * looks again, since the router's own data then fills the memory. Each call is written to ROUTE_TRIM_LOG
 * when that is set. malloc_trim only returns pages that are already free, so the router's results do
 * not change.
 *
 * In any process other than openroad.bin (the shell that starts it, for one) the library does nothing.
 */
#define _GNU_SOURCE
#include <errno.h>
#include <malloc.h>
#include <pthread.h>
#include <stdarg.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <time.h>
#include <unistd.h>

static long setting(const char *name, long fallback)
{
  const char *text = getenv(name);
  if (text == NULL || *text == '\0')
    return fallback;
  char *end;
  long value = strtol(text, &end, 10);
  if (*end != '\0' || value < 0) {
    fprintf(stderr, "route_trim: %s=%s is not a whole number, %ld used\n", name, text, fallback);
    return fallback;
  }
  return value;
}

/* A field of /proc/meminfo or /proc/self/status, in kB; -1 if it can't be read */
static long field_kb(const char *file, const char *key)
{
  FILE *stream = fopen(file, "r");
  if (stream == NULL)
    return -1;
  char line[256];
  long value = -1;
  size_t length = strlen(key);
  while (fgets(line, sizeof line, stream) != NULL) {
    if (strncmp(line, key, length) == 0) {
      value = strtol(line + length, NULL, 10);
      break;
    }
  }
  fclose(stream);
  return value;
}

static double now(void)
{
  struct timespec t;
  clock_gettime(CLOCK_MONOTONIC, &t);
  return t.tv_sec + t.tv_nsec * 1e-9;
}

static void note(const char *path, const char *format, ...) __attribute__((format(printf, 2, 3)));
static void note(const char *path, const char *format, ...)
{
  if (path == NULL || *path == '\0')
    return;
  FILE *stream = fopen(path, "a");
  if (stream == NULL)
    return;
  time_t wall = time(NULL);
  struct tm local;
  char stamp[16];
  localtime_r(&wall, &local);
  strftime(stamp, sizeof stamp, "%H:%M:%S", &local);
  fprintf(stream, "%s ", stamp);
  va_list args;
  va_start(args, format);
  vfprintf(stream, format, args);
  va_end(args);
  fputc('\n', stream);
  fclose(stream);
}

static void *watch(void *unused)
{
  (void)unused;
  const long period = setting("ROUTE_TRIM_SECONDS", 20);
  const long percent = setting("ROUTE_TRIM_PERCENT", 15);
  const long backoff = setting("ROUTE_TRIM_BACKOFF", 120);
  const char *log = getenv("ROUTE_TRIM_LOG");
  note(log, "route_trim: pid %d, every %ld s, below %ld%% available, back-off %ld s", (int)getpid(), period,
       percent, backoff);
  for (;;) {
    sleep(period > 0 ? (unsigned)period : 1);
    long total = field_kb("/proc/meminfo", "MemTotal:");
    long available = field_kb("/proc/meminfo", "MemAvailable:");
    if (total <= 0 || available < 0) {
      note(log, "route_trim: /proc/meminfo could not be read, no trim");
      continue;
    }
    if (available * 100 >= total * percent)
      continue;
    long before = field_kb("/proc/self/status", "VmRSS:");
    double start = now();
    int released = malloc_trim(0);
    double took = now() - start;
    long after = field_kb("/proc/self/status", "VmRSS:");
    note(log, "route_trim: available %ld MB, resident %ld -> %ld MB, malloc_trim returned %d in %.1f s",
         available / 1024, before / 1024, after / 1024, released, took);
    if (before - after < total / 100)
      sleep(backoff > period ? (unsigned)(backoff - period) : 0);
  }
  return NULL;
}

__attribute__((constructor)) static void route_trim_start(void)
{
  char exe[4096];
  ssize_t length = readlink("/proc/self/exe", exe, sizeof exe - 1);
  if (length <= 0)
    return;
  exe[length] = '\0';
  const char *base = strrchr(exe, '/');
  base = base ? base + 1 : exe;
  const char *only = getenv("ROUTE_TRIM_PROGRAM");
  if (strcmp(base, only && *only ? only : "openroad.bin") != 0)
    return;
  pthread_t thread;
  pthread_attr_t attributes;
  pthread_attr_init(&attributes);
  pthread_attr_setdetachstate(&attributes, PTHREAD_CREATE_DETACHED);
  if (pthread_create(&thread, &attributes, watch, NULL) != 0)
    fprintf(stderr, "route_trim: no watch thread: %s\n", strerror(errno));
  pthread_attr_destroy(&attributes);
}
