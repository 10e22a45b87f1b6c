// Reference model unit tests
#include <cmath>
#include <cstdio>
#include <functional>
#include <string>
#include <vector>

#include "ref_model.h"

namespace {

constexpr int64_t kNs = 1000;
constexpr int64_t kUs = 1000 * kNs;

struct Bench {
  ref::Config config;
  ref::PortModel port;
  int seq = 0;
  int64_t now = 0;

  Bench() : port(0, ref::Config()) { port.set_quiet(true); }

  void send(int llid, int length) {
    port.descriptor_sent(seq, llid, length, 0, false, now);
    seq = (seq + 1) % 512;
    now += 25 * kNs;
  }

  void corrupt_last() { port.descriptor_corrupted((seq + 511) % 512); }

  void realtime(double quanta) {
    port.realtime(std::llround(quanta * 65536.0));
  }

  void record(int llid, int channel, int64_t start, int length, int count) {
    port.record(llid, channel, static_cast<int>(start & 16383), length, count,
                now);
  }

  int errors() const { return port.violations(); }
};

struct Result {
  int passed = 0;
  int failed = 0;
};

void expect(Result &result, const std::string &name, bool ok,
            const std::string &detail = "") {
  if (ok) {
    result.passed++;
    std::printf("PASS %s\n", name.c_str());
  } else {
    result.failed++;
    std::printf("FAIL %s %s\n", name.c_str(), detail.c_str());
  }
  std::fflush(stdout);
}

// Expect a clean run, or a violation whose text contains the given words
void expect_errors(Result &result, const std::string &name, Bench &bench,
                   bool bad, const std::string &words = "") {
  int errors = bench.port.check_final();
  std::string detail = "violations " + std::to_string(errors);
  bool named = words.empty();
  for (const std::string &message : bench.port.messages()) {
    detail += "\n    " + message;
    if (message.find(words) != std::string::npos) named = true;
  }
  expect(result, name, bad ? errors > 0 && named : errors == 0, detail);
}

void test_quanta(Result &result) {
  ref::Config config;
  bool ok = ref::frame_quanta(config, 64) == 11 &&
            ref::frame_quanta(config, 1500) == 190 &&
            ref::frame_quanta(config, 190) == 27;
  expect(result, "quanta of common frames", ok);

  // Compare with the multiply-and-shift form used at enqueue
  int mismatches = 0;
  for (int quantum = 8; quantum <= 64; quantum++) {
    int64_t recip = ((int64_t{1} << 19) + quantum - 1) / quantum;
    config.quantum_bytes = quantum;
    for (int overhead = 0; overhead <= 255; overhead += 5) {
      config.frame_overhead = overhead;
      for (int length = 1; length <= 2047; length++) {
        int64_t shifted = ((length + overhead + quantum - 1) * recip) >> 19;
        if (shifted != ref::frame_quanta(config, length)) mismatches++;
      }
    }
  }
  expect(result, "reciprocal quanta exact over register ranges",
         mismatches == 0, std::to_string(mismatches) + " mismatches");
}

void test_good_stream(Result &result) {
  Bench bench;
  bench.realtime(0);
  bench.send(5, 64);
  bench.send(5, 100);
  bench.send(5, 1500);
  bench.record(5, 0, 512, 11, 1);
  bench.record(5, 0, 523, 15, 1);
  bench.record(5, 1, 684, 190, 1);
  expect_errors(result, "in-order stream is clean", bench, false);
  expect(result, "delivered count", bench.port.stat(ref::kDelivered) == 3);
}

void test_merged(Result &result) {
  Bench bench;
  bench.realtime(0);
  bench.send(7, 64);
  bench.send(7, 64);
  bench.send(7, 1500);
  bench.record(7, 0, 600, 11 + 11 + 190, 3);
  expect_errors(result, "merged envelope is clean", bench, false);
}

void test_split(Result &result) {
  Bench bench;
  bench.realtime(0);
  bench.send(7, 1500);
  bench.record(7, 0, 600, 100, 1);
  expect_errors(result, "bad: frame split across envelopes", bench, true, "its frames need");
}

void test_frame_twice(Result &result) {
  Bench bench;
  bench.realtime(0);
  bench.send(2, 64);
  bench.record(2, 0, 600, 11, 1);
  bench.record(2, 1, 600, 11, 1);
  expect_errors(result, "bad: both channels grant one frame", bench, true, "frames of this LLID were waiting");
}

void test_missing(Result &result) {
  Bench bench;
  bench.realtime(0);
  bench.send(2, 64);
  bench.send(2, 64);
  bench.record(2, 0, 600, 11, 1);
  expect_errors(result, "bad: descriptor never leaves", bench, true, "never left");
}

void test_order(Result &result) {
  Bench bench;
  bench.realtime(0);
  bench.send(3, 64);
  bench.send(3, 1500);
  bench.record(3, 0, 600, 190, 1);
  bench.record(3, 0, 790, 11, 1);
  expect_errors(result, "bad: frames out of order within an LLID", bench, true, "its frames need");
}

void test_dual_order(Result &result) {
  Bench good;
  good.realtime(0);
  good.send(9, 64);
  good.send(9, 200);
  good.record(9, 0, 600, 11, 1);
  good.record(9, 1, 600, 28, 1);
  expect_errors(result, "dual grant as channel 0 then channel 1", good, false);

  Bench bad;
  bad.realtime(0);
  bad.send(9, 64);
  bad.send(9, 200);
  bad.record(9, 1, 600, 28, 1);
  bad.record(9, 0, 600, 11, 1);
  expect_errors(result, "bad: dual grant as channel 1 then channel 0", bad, true, "its frames need");
}

void test_overlap(Result &result) {
  Bench bench;
  bench.realtime(0);
  bench.send(1, 64);
  bench.send(2, 64);
  bench.record(1, 0, 600, 11, 1);
  bench.record(2, 0, 605, 11, 1);
  expect_errors(result, "bad: envelopes overlap on a channel", bench, true, "overlaps");
}

void test_gap(Result &result) {
  Bench good;
  good.realtime(0);
  good.send(1, 64);
  good.send(2, 64);
  good.record(1, 0, 600, 11, 1);
  good.record(2, 0, 684, 11, 1);
  expect_errors(result, "gap filled to a codeword boundary", good, false);

  Bench bad;
  bad.realtime(0);
  bad.send(1, 64);
  bad.send(2, 64);
  bad.record(1, 0, 600, 11, 1);
  bad.record(2, 0, 650, 11, 1);
  expect_errors(result, "bad: gap not filled to a codeword boundary", bad, true, "codeword payload boundary");
}

void test_late(Result &result) {
  Bench bench;
  bench.realtime(1000);
  bench.send(4, 64);
  bench.record(4, 0, 990, 11, 1);
  expect_errors(result, "bad: record after its start was committed", bench, true, "committed");
}

void test_window(Result &result) {
  Bench bench;
  bench.realtime(0);
  bench.send(4, 64);
  bench.record(4, 0, 512 + 1024 + 40, 11, 1);
  expect_errors(result, "bad: start beyond the window", bench, true, "beyond the window");
}

void test_wrap(Result &result) {
  Bench bench;
  bench.realtime(16000);
  bench.send(6, 64);
  bench.send(6, 64);
  bench.record(6, 0, 228 * 73, 11, 1);
  bench.record(6, 0, 228 * 73 + 11, 11, 1);
  expect_errors(result, "start field wraps at 16384", bench, false);
}

void test_corrupted(Result &result) {
  Bench good;
  good.realtime(0);
  good.send(4, 64);
  good.send(4, 100);
  good.corrupt_last();
  good.send(4, 1500);
  good.port.notice(1, 1, 1, good.now);
  good.record(4, 0, 684, 11, 1);
  good.record(4, 0, 695, 190, 1);
  expect_errors(result, "damaged block dropped by notice", good, false);
  expect(result, "notice age measured",
         good.port.stat(ref::kMaxNoticeAgePs) == 50 * kNs,
         std::to_string(good.port.stat(ref::kMaxNoticeAgePs)));

  Bench unreported;
  unreported.realtime(0);
  unreported.send(4, 64);
  unreported.corrupt_last();
  expect_errors(result, "bad: damaged block never reported", unreported, true, "never reported");

  Bench zero;
  zero.realtime(0);
  zero.send(4, 0);
  expect_errors(result, "bad: zero-length descriptor never reported", zero, true,
                "never reported");

  Bench delivered;
  delivered.realtime(0);
  delivered.send(4, 64);
  delivered.corrupt_last();
  delivered.record(4, 0, 684, 11, 1);
  delivered.port.notice(1, 0, 1, delivered.now);
  expect_errors(result, "bad: damaged block delivered", delivered, true, "frames of this LLID were waiting");
}

void test_drop_notice(Result &result) {
  Bench delivered;
  delivered.realtime(0);
  delivered.send(4, 64);
  delivered.record(4, 0, 684, 11, 1);
  delivered.port.notice(1, 0, 1, delivered.now);
  expect_errors(result, "bad: drop notice for a delivered descriptor", delivered,
                true, "already left");

  Bench unsent;
  unsent.realtime(0);
  unsent.send(4, 64);
  unsent.port.notice(1, 0, 1, unsent.now);
  unsent.port.notice(1, 7, 1, unsent.now);
  expect_errors(result, "bad: drop notice for an unsent descriptor", unsent, true,
                "never sent");

  Bench empty;
  empty.realtime(0);
  empty.send(4, 64);
  empty.port.notice(1, 0, 1, empty.now);
  empty.port.notice(1, 0, 0, empty.now);
  expect_errors(result, "bad: drop notice with zero count", empty, true,
                "empty");

  Bench subtype;
  subtype.port.notice(3, 0, 0, 0);
  expect_errors(result, "bad: unknown control subtype", subtype, true, "unknown subtype");
}

void test_flush(Result &result) {
  Bench good;
  good.realtime(0);
  for (int index = 0; index < 5; index++) good.send(8 + index % 2, 64);
  good.record(8, 0, 684, 11, 1);
  good.port.link_event(true, good.now);
  good.now += 20 * kUs;
  good.port.link_event(false, good.now);
  good.send(8, 100);
  good.send(9, 100);
  good.port.notice(2, 5, 0, good.now);
  good.record(8, 0, 912, 15, 1);
  good.record(9, 1, 912, 15, 1);
  expect_errors(result, "flush drops what was queued before relock", good, false);
  expect(result, "flush drop count", good.port.stat(ref::kDropped) == 4);

  Bench dropped;
  dropped.realtime(0);
  dropped.send(8, 64);
  dropped.send(9, 64);
  dropped.port.link_event(true, dropped.now);
  dropped.now += 20 * kUs;
  dropped.port.link_event(false, dropped.now);
  dropped.port.notice(2, 2, 0, dropped.now);
  dropped.record(8, 0, 684, 11, 1);
  expect_errors(result, "bad: record for a flushed descriptor", dropped, true, "frames of this LLID were waiting");

  Bench idle;
  idle.realtime(0);
  idle.send(8, 64);
  idle.send(8, 64);
  idle.port.link_event(true, idle.now);
  idle.now += 20 * kUs;
  idle.port.link_event(false, idle.now);
  idle.port.notice(2, 2, 0, idle.now);
  expect_errors(result, "flush seq of the next descriptor on an idle link", idle,
                false);
}

// Deliver frames of 11 quanta two at a time, one on each channel
void record_pairs(Bench &bench, int llid, int count) {
  int64_t start = 228 * 10;
  for (int index = 0; index < count; index++) {
    int64_t position = start + (index / 2) * 11;
    bench.realtime(static_cast<double>(position - 600));
    bench.record(llid, index % 2, position, 11, 1);
  }
}

// A notice is checked against the FIFO entry it came from. It must resolve to
// that entry's descriptor among the 511 sent last and the next one.
void test_notice_origin(Result &result) {
  for (int late = 0; late <= 1; late++) {
    Bench bench;
    bench.realtime(0);
    for (int index = 0; index < 100; index++) bench.send(20, 64);
    bench.port.fifo_write(0, 2, 100);
    bench.port.fifo_read(0);
    int count = late ? 600 : 400;
    for (int index = 0; index < count; index++) bench.send(21, 64);
    bench.port.notice(2, 100, 0, bench.now);
    record_pairs(bench, 21, count);
    if (late) {
      expect_errors(result, "bad: flush notice 600 descriptors after the one it names", bench,
                    true, "ambiguous");
    } else {
      expect_errors(result, "flush notice 400 descriptors after the next one it names", bench,
                    false);
      expect(result, "flush notice drop count", bench.port.stat(ref::kDropped) == 100,
             std::to_string(bench.port.stat(ref::kDropped)));
      expect(result, "flush notice age in descriptors",
             bench.port.stat(ref::kMaxNoticeAgeSends) == 400,
             std::to_string(bench.port.stat(ref::kMaxNoticeAgeSends)));
    }
  }

  Bench old;
  old.realtime(0);
  for (int index = 0; index < 10; index++) old.send(22, 64);
  old.port.fifo_write(7, 0, 5);
  old.port.fifo_read(7);
  for (int index = 0; index < 520; index++) old.send(23, 64);
  old.port.notice(1, 5, 1, old.now);
  expect_errors(result, "bad: drop notice 525 descriptors after its own", old, true, "ambiguous");

  Bench fresh;
  fresh.realtime(0);
  for (int index = 0; index < 10; index++) fresh.send(22, 64);
  fresh.port.fifo_write(7, 1, (6 << 9) | 3);
  fresh.port.fifo_read(7);
  fresh.port.fifo_write(8, 0, 9);
  fresh.port.fifo_read(8);
  fresh.port.notice(1, 6, 3, fresh.now);
  fresh.port.notice(2, 10, 0, fresh.now);
  expect_errors(result, "loss entry resolved from the block after the gap", fresh, false);

  Bench unplaced;
  unplaced.realtime(0);
  for (int index = 0; index < 100; index++) unplaced.send(22, 64);
  unplaced.port.fifo_write(3, 0, 5);
  unplaced.port.fifo_read(3);
  unplaced.port.notice(1, 5, 1, unplaced.now);
  expect_errors(result, "bad: notice from an entry written long after its block", unplaced,
                true, "cannot place");

  Bench unread;
  unread.realtime(0);
  for (int index = 0; index < 10; index++) unread.send(22, 64);
  unread.port.fifo_write(3, 0, 9);
  unread.port.notice(1, 9, 1, unread.now);
  expect_errors(result, "bad: notice for an entry enqueue never read", unread, true,
                "no descriptor FIFO entry");
}

// Records lost to a reset are forgiven only by a flush notice ahead of the
// next record
void test_lost_records(Result &result) {
  Bench good;
  good.realtime(0);
  good.send(5, 64);
  good.send(5, 100);
  good.send(5, 200);
  good.now += 2 * kUs;
  good.port.notice(2, 3, 0, good.now);
  good.send(5, 300);
  good.record(5, 0, 684, 40, 1);
  expect_errors(result, "flush notice ahead of the record after a reset", good, false);
  expect(result, "reset flush drop count", good.port.stat(ref::kDropped) == 3,
         std::to_string(good.port.stat(ref::kDropped)));

  Bench bad;
  bad.realtime(0);
  bad.send(5, 64);
  bad.send(5, 100);
  bad.send(5, 200);
  bad.record(5, 0, 684, 28, 1);
  expect_errors(result, "bad: record after lost records without a notice", bad, true,
                "its frames need");

  Bench late;
  late.realtime(0);
  late.send(5, 64);
  late.send(5, 100);
  late.send(5, 300);
  late.record(5, 0, 684, 40, 1);
  late.port.notice(2, 2, 0, late.now);
  expect_errors(result, "bad: flush notice after the record it should precede", late, true,
                "its frames need");

  // After an earlier relock, a reset flush takes the latest candidate
  Bench again;
  again.realtime(0);
  again.port.link_event(true, again.now);
  again.now += 10 * kUs;
  again.port.link_event(false, again.now);
  again.port.notice(2, 0, 0, again.now);
  for (int index = 0; index < 514; index++) again.send(6, 64);
  again.port.notice(2, 0, 0, again.now);
  again.record(6, 0, 684, 22, 2);
  expect_errors(result, "reset flush after a relock takes the latest candidate", again, false);
  expect(result, "reset flush after a relock drop count",
         again.port.stat(ref::kDropped) == 512,
         std::to_string(again.port.stat(ref::kDropped)));
}

void expect_range(Result &result, const std::string &name, const ref::PortModel &port,
                  int llid, int counter, int64_t low, int64_t high) {
  int64_t from = -1;
  int64_t to = -1;
  bool known = port.llid_range(llid, counter, from, to);
  expect(result, name, known && from == low && to == high,
         "[" + std::to_string(from) + ", " + std::to_string(to) + "], expected [" +
             std::to_string(low) + ", " + std::to_string(high) + "]");
}

void test_llid_counts(Result &result) {
  Bench bench;
  bench.realtime(0);
  bench.send(3, 64);
  bench.send(3, 100);
  bench.send(4, 0);
  bench.send(4, 64);
  bench.send(3, 64);
  bench.corrupt_last();
  bench.send(3, 64);
  bench.record(3, 0, 684, 26, 2);
  bench.port.notice(1, 2, 1, bench.now);
  bench.port.notice(1, 4, 1, bench.now);
  bench.record(4, 1, 684, 11, 1);
  bench.record(3, 0, 710, 11, 1);
  bench.send(5, 64);
  bench.port.notice(1, 6, 1, bench.now);
  expect_errors(result, "per-LLID stream is clean", bench, false);
  expect(result, "sent per LLID", bench.port.llid_sent(3) == 4 && bench.port.llid_sent(4) == 2);
  expect_range(result, "enqueued exact", bench.port, 3, ref::kLlidEnqueued, 3, 3);
  expect_range(result, "granted exact", bench.port, 4, ref::kLlidGranted, 1, 1);
  expect_range(result, "quanta exact", bench.port, 3, ref::kLlidQuanta, 37, 37);
  expect_range(result, "zero length counts as a drop", bench.port, 4, ref::kLlidDropped, 1, 1);
  expect_range(result, "damaged block counts for no LLID", bench.port, 3, ref::kLlidDropped,
               0, 0);
  expect_range(result, "zero length by cause", bench.port, 4, ref::kLlidDropZero, 1, 1);
  expect_range(result, "refused without a link loss is a pool-full drop", bench.port, 5,
               ref::kLlidDropPool, 1, 1);
  expect_range(result, "pool-full drop counts as a drop", bench.port, 5, ref::kLlidDropped, 1, 1);

  // A flush leaves each flushed descriptor possibly counted
  Bench flushed;
  flushed.realtime(0);
  flushed.send(7, 64);
  flushed.send(7, 64);
  flushed.send(7, 100);
  flushed.record(7, 0, 684, 11, 1);
  flushed.port.link_event(true, flushed.now);
  flushed.now += 20 * kUs;
  flushed.port.link_event(false, flushed.now);
  flushed.port.notice(2, 3, 0, flushed.now);
  expect_errors(result, "flush of two queued descriptors", flushed, false);
  expect_range(result, "enqueued after a flush", flushed.port, 7, ref::kLlidEnqueued, 1, 3);
  expect_range(result, "quanta after a flush", flushed.port, 7, ref::kLlidQuanta, 11, 37);
  expect_range(result, "dropped after a flush", flushed.port, 7, ref::kLlidDropped, 0, 2);
  expect_range(result, "scan drops after a flush", flushed.port, 7, ref::kLlidDropScan, 0, 2);
  expect_range(result, "no pool-full drop after a flush", flushed.port, 7, ref::kLlidDropPool,
               0, 0);

  // A single drop while a loss of lock is pending may be a flush of the FIFO
  Bench fifo;
  fifo.realtime(0);
  fifo.send(2, 0);
  fifo.port.link_event(true, fifo.now);
  fifo.port.notice(1, 0, 1, fifo.now);
  fifo.now += 20 * kUs;
  fifo.port.link_event(false, fifo.now);
  fifo.port.notice(2, 1, 0, fifo.now);
  expect_errors(result, "zero length dropped during a flush", fifo, false);
  expect_range(result, "zero length during a flush", fifo.port, 2, ref::kLlidDropZero, 0, 1);
  expect_range(result, "FIFO flush during a flush", fifo.port, 2, ref::kLlidDropFifo, 0, 1);
  expect_range(result, "dropped during a flush", fifo.port, 2, ref::kLlidDropped, 0, 1);

  // Entries dropped from the FIFO during a flush have no notice of their own,
  // and each may have been counted as a flush drop from the FIFO or the scan
  Bench run;
  run.realtime(0);
  run.send(6, 64);
  run.send(6, 0);
  run.send(8, 64);
  run.corrupt_last();
  run.send(6, 64);
  run.port.link_event(true, run.now);
  run.now += 20 * kUs;
  run.port.link_event(false, run.now);
  run.port.notice(2, 4, 0, run.now);
  expect_errors(result, "FIFO drops covered by the flush notice", run, false);
  expect_range(result, "FIFO drops may count as flush drops", run.port, 6,
               ref::kLlidDropFifo, 0, 3);
  expect_range(result, "zero length in a flush may count as zero length", run.port, 6,
               ref::kLlidDropZero, 0, 1);
  expect_range(result, "damaged block before a flush counts for no LLID", run.port, 8,
               ref::kLlidDropped, 0, 0);

  // A counter reset starts from zero and doubts what was waiting
  Bench reset;
  reset.realtime(0);
  reset.send(9, 64);
  reset.record(9, 0, 684, 11, 1);
  reset.send(9, 64);
  reset.port.counters_reset(true);
  reset.send(9, 64);
  reset.port.counters_reset(false);
  reset.port.notice(2, 3, 0, reset.now);
  reset.send(9, 64);
  reset.record(9, 1, 684, 11, 1);
  expect_errors(result, "counter reset stream is clean", reset, false);
  expect_range(result, "enqueued since a counter reset", reset.port, 9, ref::kLlidEnqueued,
               1, 3);
  expect_range(result, "notice drops since a counter reset", reset.port, 9,
               ref::kLlidDropPool, 0, 2);
}

void test_fields(Result &result) {
  Bench no_time;
  no_time.send(4, 64);
  no_time.record(4, 0, 684, 11, 1);
  expect_errors(result, "bad: record before any real time", no_time, true, "no real time");

  Bench range;
  range.realtime(0);
  range.send(4, 64);
  range.record(4, 0, 684, 11, 0);
  expect_errors(result, "bad: record with zero frames", range, true, "out of range");
}

void test_rebase(Result &result) {
  Bench bench;
  bench.realtime(0);
  bench.send(1, 64);
  bench.send(1, 64);
  bench.record(1, 0, 684, 11, 1);
  bench.port.rebase();
  bench.record(1, 0, 600, 11, 1);
  expect_errors(result, "rebase forgets the previous envelope", bench, false);
}

void test_latency(Result &result) {
  Bench bench;
  bench.realtime(0);
  bench.send(1, 64);
  bench.now = 800 * kNs;
  bench.record(1, 0, 684, 11, 1);
  expect(result, "latency measured from send to record",
         bench.port.stat(ref::kMaxLatencyPs) == 800 * kNs,
         std::to_string(bench.port.stat(ref::kMaxLatencyPs)));
  expect(result, "commit margin measured",
         bench.port.stat(ref::kMinMarginQuanta) == 684);
  bench.send(1, 64);
  bench.record(1, 0, 700, 11, 1);
  expect(result, "last margin is the latest record's",
         bench.port.stat(ref::kLastMarginQuanta) == 700 &&
             bench.port.stat(ref::kMinMarginQuanta) == 684,
         std::to_string(bench.port.stat(ref::kLastMarginQuanta)));
}

void test_dpi(Result &result) {
  ref_init(4, 228, 8, 20, 1024, 512);
  ref_realtime(2, 0);
  ref_desc_sent(2, 0, 11, 64, 0, 0, 0);
  ref_desc_sent(2, 0, 0, 0, 0, 1, 0);
  ref_record(2, 11, 0, 684, 11, 1, 500000);
  bool clean = ref_errors() == 0 && ref_pending(2) == 0 && ref_check_final(2) == 0;
  expect(result, "DPI path is clean", clean);

  ref_desc_sent(9, 0, 11, 64, 0, 0, 0);
  expect(result, "bad: DPI call for a missing port", ref_errors() > 0);
}

}  // namespace

int main() {
  Result result;
  std::printf("Reference model unit tests\n");

  std::vector<std::function<void(Result &)>> tests = {
      test_quanta,  test_good_stream, test_merged,   test_split,
      test_frame_twice, test_missing, test_order,    test_dual_order,
      test_overlap, test_gap,         test_late,     test_window,
      test_wrap,    test_corrupted,   test_drop_notice, test_flush,
      test_notice_origin, test_lost_records, test_llid_counts, test_fields,
      test_rebase,
      test_latency,
      test_dpi};
  for (auto &test : tests) test(result);

  std::printf("%d passed, %d failed\n", result.passed, result.failed);
  return result.failed == 0 ? 0 : 1;
}
