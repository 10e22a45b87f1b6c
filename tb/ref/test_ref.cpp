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


// Peak-rate shaping

using ref::shape::Profile;

void test_shape_reciprocal(Result &result) {
  int exponent = 0;
  int mantissa = 0;
  struct Case {
    int64_t rate;
    int exponent;
    int mantissa;
  };
  const Case cases[] = {{1, 1, 2048},         {2, 2, 2048},       {3, 2, 1366},
                        {20972, 15, 1600},    {1048575, 20, 1025}, {1048576, 21, 2048}};
  bool ok = true;
  std::string detail;
  for (const Case &entry : cases) {
    ref::shape::reciprocal(entry.rate, exponent, mantissa);
    if (exponent != entry.exponent || mantissa != entry.mantissa) {
      ok = false;
      detail += " R " + std::to_string(entry.rate) + " gave L " + std::to_string(exponent) +
                " m " + std::to_string(mantissa);
    }
  }
  expect(result, "reciprocal of chosen rates", ok, detail);

  // Every rate: m in range, and m / 2^(L+10) is 1/R rounded up by under 2^-10
  ok = true;
  detail.clear();
  for (int64_t rate = 1; rate <= ref::shape::kRateMax && ok; rate++) {
    ref::shape::reciprocal(rate, exponent, mantissa);
    int64_t scaled = int64_t(mantissa) * rate;
    int64_t unit = int64_t(1) << (exponent + 10);
    if (mantissa < 1025 || mantissa > 2048 || (rate >> (exponent - 1)) != 1 ||
        scaled < unit || (scaled - unit) * 1024 >= unit) {
      ok = false;
      detail = "R " + std::to_string(rate);
    }
  }
  expect(result, "reciprocal of every rate within 2^-10", ok, detail);

  Profile power_on;
  Profile formed = ref::shape::make_profile(ref::shape::kRateMax, ref::shape::kBurstMax);
  expect(result, "power-on profile as formed from its rate",
         formed.exponent == power_on.exponent && formed.mantissa == power_on.mantissa);
}

void test_shape_weight_word(Result &result) {
  expect(result, "zeroed weight word is weight 2, profile 0, good",
         ref::shape::word_weight(0) == 2 && ref::shape::word_index(0) == 0 &&
             ref::shape::index_good(0) && ref::shape::weight_word(2, 0) == 0);

  bool ok = true;
  for (int index = 0; index < 64 && ok; index++) {
    uint32_t word = ref::shape::weight_word(300, index);
    ok = ref::shape::index_good(word) && ref::shape::word_index(word) == index &&
         ref::shape::word_weight(word) == 300;

    // Every single upset of index or check, and of two neighbouring index bits
    for (int bit = 10; bit < 18 && ok; bit++) ok = !ref::shape::index_good(word ^ (1u << bit));
    for (int bit = 10; bit < 15 && ok; bit++) ok = !ref::shape::index_good(word ^ (3u << bit));
    for (int bit = 0; bit < 10 && ok; bit++) ok = ref::shape::index_good(word ^ (1u << bit));
  }
  expect(result, "index check catches single and neighbouring upsets", ok);

  expect(result, "weight clamped on write",
         ref::shape::word_weight(ref::shape::weight_word(0, 5)) == 1 &&
             ref::shape::word_weight(ref::shape::weight_word(5000, 5)) == 1023);
}

void test_shape_refill(Result &result) {
  Profile profile = ref::shape::make_profile(20972, 256);
  ref::shape::Bucket bucket;
  bucket.written = true;
  bucket.level = -(int64_t(100) << 12);
  bucket.stamp = 1020;

  // Seven ticks across the stamp's wrap, exact in 2^-12 quanta
  ref::shape::Refill refill = ref::shape::refill(bucket, 5 * 1024 + 3, profile, true);
  expect(result, "refill across the stamp wrap",
         refill.delta == 7 && refill.product == 146804 && refill.level == -262796 &&
             refill.stamp == 3 && !refill.late,
         "delta " + std::to_string(refill.delta) + " level " + std::to_string(refill.level));

  // Product equals rate times elapsed real time, with no rounding
  bool exact = true;
  for (int delta = 0; delta < 768 && exact; delta += 37) {
    for (int64_t rate : {int64_t(1), int64_t(3), int64_t(20972), int64_t(1048575)}) {
      Profile shaped = ref::shape::make_profile(rate, 32768);
      ref::shape::Bucket low;
      low.written = true;
      low.level = -(int64_t(1) << 27);
      low.stamp = 0;
      ref::shape::Refill step = ref::shape::refill(low, delta, shaped, true);
      exact = exact && (step.product << 7) == rate * delta * 128 &&
              step.level == std::min(int64_t(32768) << 12, low.level + step.product);
    }
  }
  expect(result, "refill product exact in 2^-12 quanta", exact);

  bucket.level = int64_t(250) << 12;
  refill = ref::shape::refill(bucket, 1020 + 100, profile, true);
  expect(result, "refill capped at the burst", refill.level == int64_t(256) << 12);

  refill = ref::shape::refill(bucket, 1020 + 100, profile, false);
  expect(result, "untrusted refill keeps level and stamp",
         refill.level == bucket.level && refill.stamp == 1020 && refill.product == 0);

  ref::shape::Bucket unwritten;
  unwritten.level = -5;
  unwritten.stamp = 17;
  refill = ref::shape::refill(unwritten, 900, profile, true);
  expect(result, "unwritten bucket reads full without refill, stamped now",
         refill.level == int64_t(256) << 12 && refill.stamp == (900 & 1023) && refill.delta == 0);

  refill = ref::shape::refill(bucket, 4000, Profile(), true);
  expect(result, "unshaped pass writes 32768 quanta stamped now",
         refill.level == int64_t(32768) << 12 && refill.stamp == (4000 & 1023));
}

void test_shape_fraction(Result &result) {
  Profile profile = ref::shape::make_profile(1, 300);

  // One 2^-12 quantum decides the flags
  ref::shape::Flags flags = ref::shape::conformance(1, profile, 0, 0);
  ref::shape::Flags none = ref::shape::conformance(0, profile, 0, 0);
  expect(result, "above zero by one fraction step", flags.above && !none.above);

  int64_t total = (int64_t(100) << 12) + 1;
  flags = ref::shape::conformance(total, profile, 100, 0);
  ref::shape::Flags short_by_one = ref::shape::conformance(total - 1, profile, 100, 0);
  expect(result, "above after head by one fraction step",
         flags.above && flags.above_head && !short_by_one.above_head);

  // The cap counts even when the refill overshot it
  flags = ref::shape::conformance(int64_t(1000) << 12, profile, 200, 100);
  expect(result, "above after both needs the burst to cover both",
         flags.above_head && !flags.above_both);

  expect(result, "written level takes the burst when the total is over it",
         ref::shape::written_level(int64_t(1000) << 12, profile, 200) == int64_t(100) << 12 &&
             ref::shape::written_level(int64_t(250) << 12, profile, 200) == int64_t(50) << 12);

  // Shortfall rounding: k never comes before the credit covers the level
  bool ok = true;
  std::string detail;
  for (int64_t rate : {int64_t(1), int64_t(7), int64_t(1342), int64_t(20972), int64_t(524288),
                       int64_t(1048576)}) {
    Profile shaped = ref::shape::make_profile(rate, 32768);
    for (int64_t level = 0; level >= -(int64_t(288) << 12) && ok; level -= 4093) {
      int64_t k = ref::shape::due_ticks(level, shaped);
      int64_t rounded = ((-level / 64 + 1) * 64 + rate - 1) / rate;
      if (level + rate * k <= 0 || k > rounded + rounded / 1024 + 1) {
        ok = false;
        detail = "R " + std::to_string(rate) + " level " + std::to_string(level) + " k " +
                 std::to_string(k) + " rounded " + std::to_string(rounded);
      }
    }
  }
  expect(result, "due tick covers the shortfall, late by under 2^-10", ok, detail);

  Profile slowest = ref::shape::make_profile(1, 32768);
  int64_t longest = ref::shape::due_ticks(-(int64_t(288) << 12), slowest);
  expect(result, "longest wait at R = 1 is 288 x 2^19 / 128 ticks, rounded up",
         longest >= 1179648 && longest <= 1179648 + 64, std::to_string(longest));
}

void test_shape_stamp(Result &result) {
  Profile profile = ref::shape::make_profile(1000, 32768);
  ref::shape::Bucket bucket;
  bucket.written = true;
  bucket.level = 0;
  bucket.stamp = 1000;

  ref::shape::Refill below = ref::shape::refill(bucket, 1000 + 767, profile, true);
  ref::shape::Refill at = ref::shape::refill(bucket, 1000 + 768, profile, true);
  ref::shape::Refill beyond = ref::shape::refill(bucket, 1000 + 1023, profile, true);
  expect(result, "elapsed ticks saturate at 768 and count late",
         below.delta == 767 && !below.late && at.delta == 768 && at.late &&
             beyond.delta == 768 && beyond.late && beyond.level == 768 * 1000,
         "below " + std::to_string(below.delta) + " at " + std::to_string(at.delta) +
             " beyond " + std::to_string(beyond.delta));

  // A full stamp range later the 10-bit difference alone would read zero
  ref::shape::Refill wrapped = ref::shape::refill(bucket, 1000 + 1024 + 5, profile, true);
  expect(result, "stamp difference wraps at 1024 ticks",
         wrapped.delta == 5 && !wrapped.late);
}

void test_shape_parking(Result &result) {
  Profile profile = ref::shape::make_profile(20972, 150);
  ref::shape::LlidState state;
  state.queue = {100, 100, 100};
  const bool open[2] = {true, true};

  // A full bucket covers a dual grant, which leaves it below zero
  ref::shape::Pass pass = ref::shape::offer(state, profile, 50, true, true, open, 1000);
  expect(result, "dual grant takes the bucket below zero and parks",
         pass.grants == 2 && pass.outcome == ref::shape::Outcome::Parked && state.parked &&
             state.bucket.level == -(int64_t(50) << 12),
         "grants " + std::to_string(pass.grants) + " level " + std::to_string(state.bucket.level));

  // Offers in flight behind it grant nothing and report nothing
  ref::shape::Bucket before = state.bucket;
  ref::shape::Pass behind = ref::shape::offer(state, profile, 50, true, false, open, 1000);
  expect(result, "offer in flight behind a park does nothing",
         behind.grants == 0 && behind.outcome == ref::shape::Outcome::None &&
             state.bucket.level == before.level && state.bucket.stamp == before.stamp &&
             state.queue.size() == 1);

  // Released at its due tick, the bucket is above zero and grants again
  int64_t due = pass.due;
  expect(result, "due tick from the shortfall",
         due == 50 + ref::shape::due_ticks(-(int64_t(50) << 12), profile) && due > 50);
  ref::shape::Pass early = ref::shape::offer(state, profile, due - 1, true, true, open, 1000);
  expect(result, "release before the due tick parks again",
         early.grants == 0 && early.outcome == ref::shape::Outcome::Parked);
  ref::shape::Pass released = ref::shape::offer(state, profile, due, true, true, open, 1000);
  expect(result, "release at the due tick grants and drains",
         released.grants == 1 && released.outcome == ref::shape::Outcome::Drained &&
             !state.parked);

  // Unshaped never parks, and an untrusted release keeps the LLID parked
  ref::shape::LlidState loose;
  loose.queue = {500, 500, 500};
  ref::shape::Pass unshaped = ref::shape::offer(loose, Profile(), 0, true, true, open, 100000);
  expect(result, "unshaped LLID grants on the deficit alone",
         unshaped.grants == 2 && unshaped.outcome == ref::shape::Outcome::Stay);

  ref::shape::LlidState held;
  held.queue = {100, 100};
  held.bucket.written = true;
  held.bucket.level = -(int64_t(10) << 12);
  held.bucket.stamp = 0;
  ref::shape::Pass untrusted = ref::shape::offer(held, profile, 900, false, true, open, 1000);
  expect(result, "release whose refill is untrusted parks again",
         untrusted.grants == 0 && untrusted.outcome == ref::shape::Outcome::Parked &&
             held.bucket.stamp == 0);

  // The chase of the next pass sees the head's quanta only after channel 0
  ref::shape::LlidState single;
  single.queue = {100, 100};
  const bool only_one[2] = {false, true};
  ref::shape::Pass channel1 = ref::shape::offer(single, profile, 0, true, true, only_one, 1000);
  expect(result, "channel 1 takes the head on the above flag when channel 0 is closed",
         channel1.grants == 1 && channel1.quanta[1] == 100 && channel1.quanta[0] == 0);
}

void test_shape_calendar(Result &result) {
  struct Case {
    int64_t due;
    int64_t now;
    int level;
    int64_t release;
  };
  const Case cases[] = {
      {1000, 1000, -1, 1000},           {1001, 1000, 0, 1001},
      {1002, 1001, 0, 1003},            {1000 + 127, 1000, 0, 1127},
      {1000 + 200, 1000, 1, 1152},      {1000 + 10000, 1000, 2, 8192},
      {1000 + 200000, 1000, 2, 15 * 8192}, {8192 * 3 + 5, 8192 * 3 - 200, 1, 8192 * 3}};
  bool ok = true;
  std::string detail;
  for (const Case &entry : cases) {
    ref::shape::Slot slot = ref::shape::place(entry.due, entry.now);
    if (slot.level != entry.level || slot.release != entry.release) {
      ok = false;
      detail += " due " + std::to_string(entry.due) + " now " + std::to_string(entry.now) +
                " gave level " + std::to_string(slot.level) + " release " +
                std::to_string(slot.release);
    }
  }
  expect(result, "calendar slots of chosen due ticks", ok, detail);

  // Every placement releases within one turn, never early at level 0
  ok = true;
  detail.clear();
  for (int64_t now = 0; now < 20000 && ok; now += 97) {
    for (int64_t distance = -3; distance < 200000 && ok; distance += 131) {
      int64_t due = now + distance;
      ref::shape::Slot slot = ref::shape::place(due, now);
      int64_t span = slot.level == 0 ? 128 : slot.level == 1 ? 8192 : 131072;
      bool good = slot.level < 0 ? distance <= 0
                                 : slot.release > now && slot.release - now <= span &&
                                       (slot.level != 0 || slot.release == due ||
                                        slot.release == due + 1) &&
                                       (slot.level == 0 || slot.release <= due);
      if (!good) {
        ok = false;
        detail = "now " + std::to_string(now) + " due " + std::to_string(due);
      }
    }
  }
  expect(result, "every placement within one turn of its level", ok, detail);

  // Walk the longest wait through early releases until the due tick
  Profile slowest = ref::shape::make_profile(1, 32768);
  int64_t now = 0;
  int64_t due = ref::shape::due_ticks(-(int64_t(288) << 12), slowest);
  int releases = 0;
  while (releases < 100) {
    ref::shape::Slot slot = ref::shape::place(due, now);
    releases++;
    if (slot.level < 0) break;
    now = slot.release;
    if (slot.level == 0) break;
  }
  expect(result, "longest wait released on time after about ten early releases",
         (now == due || now == due + 1) && releases >= 8 && releases <= 14,
         "releases " + std::to_string(releases) + " at " + std::to_string(now) + " due " +
             std::to_string(due));
}

void test_shape_check(Result &result) {
  // Four frames of 100 pass a burst of 256 and one tick at r = 1, a fifth does not
  ref::ShapeCheck check;
  check.profile(5, 524288, 256, 0);
  check.index(7, 5, 0);
  int64_t start = 2 * ref::ShapeCheck::kSettleQuanta;
  int64_t over = 0;
  for (int frame = 0; frame < 4; frame++) over += check.grant(7, 100, start);
  int64_t fifth = check.grant(7, 100, start);
  expect(result, "bound admits burst, one tick and one frame", over == 0 && fifth > 0,
         "over " + std::to_string(over) + " fifth " + std::to_string(fifth));

  // At exactly the rate the bound holds for ever
  ref::ShapeCheck steady;
  steady.profile(5, 524288, 256, 0);
  steady.index(7, 5, 0);
  over = 0;
  for (int frame = 0; frame < 100000; frame++) over += steady.grant(7, 100, start + 100 * frame);
  expect(result, "steady stream at the rate conforms", over == 0);
  ref::ShapeCheck fast;
  fast.profile(5, 524288, 256, 0);
  fast.index(7, 5, 0);
  over = 0;
  for (int frame = 0; frame < 1000; frame++) over += fast.grant(7, 100, start + 99 * frame);
  expect(result, "stream 1 % over the rate fails", over > 0);

  // A lower rate takes over once the change has surely landed
  ref::ShapeCheck change;
  change.profile(5, 524288, 256, 0);
  change.index(7, 5, 0);
  for (int frame = 0; frame < 100; frame++) over = change.grant(7, 100, start + 100 * frame);
  int64_t at = start + 100 * 100;
  change.profile(5, 262144, 256, at);
  int64_t settling = 0;
  for (int frame = 0; frame < 20; frame++) settling += change.grant(7, 100, at + 100 * frame);
  int64_t late = 0;
  int64_t after = at + 2 * ref::ShapeCheck::kSettleQuanta;
  for (int frame = 0; frame < 20; frame++) late += change.grant(7, 100, after + 100 * frame);
  expect(result, "old rate allowed while a profile write lands, not after",
         settling == 0 && late > 0);

  // Unshaped LLIDs, and a flush, make the bucket full
  ref::ShapeCheck loose;
  over = 0;
  for (int frame = 0; frame < 1000; frame++) over += loose.grant(3, 500, 1000);
  expect(result, "profile 0 is never limited", over == 0);
  loose.profile(5, 1, 256, 0);
  loose.index(3, 5, 0);
  over = loose.grant(3, 200, start) + loose.grant(3, 200, start);
  int64_t third = loose.grant(3, 200, start);
  loose.flush(start + 10);
  int64_t refilled = loose.grant(3, 200, start + 10);
  expect(result, "flush leaves the bucket full", over == 0 && third > 0 && refilled == 0);
}

// One backlogged LLID alone on its ring, served by the specification's passes,
// with real time driven by allocator cycles
struct RateRun {
  int64_t grants = 0;
  int64_t late = 0;
  int64_t parks = 0;
  int64_t releases = 0;
  int64_t over = 0;
  double worst_window = 0.0;
  double mean_rate = 0.0;
  bool finished = false;
  bool measured = false;
};

RateRun run_backlog(int64_t rate, int burst, int quanta, int64_t frames, bool sweep,
                    int window_frames) {
  constexpr double kQuantaPerCycle = (1.0e9 / 75.0e6) / 2.56;
  constexpr int64_t kSweepCycles = 8192;
  constexpr int64_t kReleaseCycles = 7;
  Profile profile = ref::shape::make_profile(rate, burst);
  ref::shape::LlidState state;
  ref::ShapeCheck check;
  check.profile(1, rate, burst, 0);
  check.index(0, 1, 0);
  RateRun run;
  std::vector<int64_t> decisions;
  std::vector<int64_t> sizes;
  int64_t position[2] = {0, 0};
  int64_t cycle = 0;
  int64_t next_sweep = kSweepCycles / 2;
  int64_t release_cycle = 0;
  bool fresh = true;
  size_t first_park = 0;

  // Start a full bucket in the past so the first frames use it up
  state.bucket.written = true;
  state.bucket.level = int64_t(burst) << 12;
  const int64_t limit_cycles = int64_t(75000000) * 64;
  while (static_cast<int64_t>(decisions.size()) < frames + 1 && cycle < limit_cycles) {
    int64_t rt = static_cast<int64_t>(cycle * kQuantaPerCycle);
    int64_t tick = rt / 128;
    while (state.queue.size() < 4) state.queue.push_back(quanta);

    // Sweep: refill and write back, parked or not
    if (sweep && cycle >= next_sweep) {
      next_sweep += kSweepCycles;
      ref::shape::Refill refill = ref::shape::refill(state.bucket, tick, profile, true);
      if (refill.late) run.late++;
      state.bucket.level = ref::shape::written_level(refill.level, profile, 0);
      state.bucket.stamp = refill.stamp;
    }

    if (state.parked && cycle < release_cycle) {
      int64_t next = release_cycle;
      if (sweep) next = std::min(next, next_sweep);
      cycle = std::max(cycle + 1, next);
      continue;
    }

    // Channels open while their position is under a window ahead of real time
    bool open[2];
    for (int channel = 0; channel < 2; channel++) {
      position[channel] = std::max(position[channel], rt);
      open[channel] = position[channel] < rt + 1024;
    }
    bool release = state.parked;
    ref::shape::Pass pass = ref::shape::offer(state, profile, tick, true, fresh || release,
                                              open, 64);
    fresh = false;
    if (release) run.releases++;
    if (pass.refill.late) run.late++;
    for (int channel = 0; channel < 2; channel++) {
      if (pass.quanta[channel] == 0) continue;
      position[channel] += pass.quanta[channel];
      run.over += check.grant(0, pass.quanta[channel], rt);
      decisions.push_back(rt);
      sizes.push_back(pass.quanta[channel]);
      run.grants++;
    }
    if (pass.outcome == ref::shape::Outcome::Parked) {
      if (run.parks == 0) first_park = decisions.size();
      run.parks++;
      int64_t release_rt = pass.slot.release * 128;
      int64_t at = static_cast<int64_t>(std::ceil(release_rt / kQuantaPerCycle));
      release_cycle = std::max(cycle + 1, at) + kReleaseCycles;
    }
    cycle++;
  }

  // Rate over every window of the given number of frames between decisions,
  // once the first park has used up the starting burst
  run.finished = static_cast<int64_t>(decisions.size()) >= frames + 1;
  size_t settled = run.parks > 0 ? first_park + 1 : static_cast<size_t>(2 * 1024 / quanta + 2);
  if (decisions.size() < settled + window_frames + 2) return run;
  run.measured = true;
  double r = static_cast<double>(rate) / 524288.0;
  int64_t sum = 0;
  for (int64_t i = 0; i < window_frames; i++) sum += sizes[i];
  for (size_t first = 0; first + window_frames < decisions.size(); first++) {
    int64_t span = decisions[first + window_frames] - decisions[first];
    if (first > 0) sum += sizes[first + window_frames - 1] - sizes[first - 1];
    if (first < settled) continue;
    double error = std::fabs(sum / (r * span) - 1.0);
    run.worst_window = std::max(run.worst_window, error);
  }
  int64_t total = 0;
  for (size_t i = settled; i + 1 < decisions.size(); i++) total += sizes[i];
  run.mean_rate = total / static_cast<double>(decisions.back() - decisions[settled]) / r;
  return run;
}

void report_rate(const std::string &name, const RateRun &run) {
  std::printf("  %s: %lld grants, %lld parks, %lld releases, %lld late restamps, "
              "worst window %.4f %%, mean rate %.5f of r, %lld quanta over the bound\n",
              name.c_str(), static_cast<long long>(run.grants),
              static_cast<long long>(run.parks), static_cast<long long>(run.releases),
              static_cast<long long>(run.late), run.worst_window * 100.0, run.mean_rate,
              static_cast<long long>(run.over));
}

void test_shape_rates(Result &result, bool full) {
  // Slowest rate with full-size frames, over several stamp ranges and wraps
  int64_t frames = full ? 120 : 12;
  RateRun slow = run_backlog(1, 256, 193, frames, true, full ? 100 : 5);
  report_rate("R 1, 193-quanta frames", slow);
  expect(result, "slowest rate within 1 % and no late restamp",
         slow.measured && slow.worst_window < 0.01 && slow.late == 0 && slow.over == 0 &&
             slow.parks > 0);

  // Without the sweep a parked LLID outlives its stamp and is credited wrongly
  RateRun stale = run_backlog(1, 256, 193, full ? 12 : 3, false, 1);
  report_rate("R 1 without the sweep", stale);
  expect(result, "bad: no sweep at the slowest rate", stale.late > 0 || !stale.finished);

  // Fastest rates: the port's 50 Gb/s and one channel's 25 Gb/s
  RateRun fastest = run_backlog(1048576, 32768, 190, full ? 200000 : 5000, true, 100);
  report_rate("R 1048576, 190-quanta frames", fastest);
  expect(result, "fastest rate within 1 % over 100 frames",
         fastest.finished && fastest.worst_window < 0.01 && fastest.over == 0);
  // At r = 1 the bound D = r x (3 x 128 + W) + 0.3 is 420 quanta with W = 36,
  // so 1 % needs 250 frames of 190 quanta, and 100 frames are within D / 19000
  RateRun half = run_backlog(524288, 32768, 190, full ? 200000 : 5000, true, 250);
  report_rate("R 524288, 190-quanta frames, 250-frame windows", half);
  expect(result, "one channel's rate within 1 % over 250 frames",
         half.measured && half.worst_window < 0.01 && half.over == 0);
  RateRun hundred = run_backlog(524288, 32768, 190, full ? 200000 : 5000, true, 100);
  report_rate("R 524288, 190-quanta frames, 100-frame windows", hundred);
  expect(result, "one channel's rate within the bound D / (N x q) over 100 frames",
         hundred.measured && hundred.worst_window < 420.3 / (100.0 * 190.0));
  RateRun mid = run_backlog(20972, 4096, 190, full ? 20000 : 1000, true, 100);
  report_rate("R 20972 (1 Gb/s), 190-quanta frames", mid);
  expect(result, "1 Gb/s within 1 % over 100 frames",
         mid.measured && mid.worst_window < 0.01 && mid.over == 0);
}

}  // namespace

int main(int argc, char **argv) {
  bool full = argc > 1 && std::string(argv[1]) == "--rates";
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
      test_dpi,
      test_shape_reciprocal, test_shape_weight_word, test_shape_refill, test_shape_fraction,
      test_shape_stamp, test_shape_parking, test_shape_calendar, test_shape_check,
      [full](Result &run) { test_shape_rates(run, full); }};
  for (auto &test : tests) test(result);

  std::printf("%d passed, %d failed\n", result.passed, result.failed);
  return result.failed == 0 ? 0 : 1;
}
