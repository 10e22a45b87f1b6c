// Reference model DPI wrapper
#include <cstdio>

#include "ref_model.h"

namespace {

int bad_calls = 0;

ref::PortModel *port_or_complain(int port, const char *function) {
  ref::PortModel *model = ref::model().port(port);
  if (model == nullptr) {
    bad_calls++;
    std::printf("REF ERROR %s called for port %d, which the model does not have\n",
                function, port);
    std::fflush(stdout);
  }
  return model;
}

}  // namespace

extern "C" {

void ref_init(int ports, int payload_quanta, int quantum_bytes,
              int frame_overhead, int window, int commit_lead) {
  ref::Config config;
  config.payload_quanta = payload_quanta;
  config.quantum_bytes = quantum_bytes;
  config.frame_overhead = frame_overhead;
  config.window = window;
  config.commit_lead = commit_lead;
  ref::model().init(ports, config);
  bad_calls = 0;
}

void ref_desc_sent(int port, int seq, int llid, int length, int flags,
                   int is_idle, long long t_ps) {
  if (ref::PortModel *model = port_or_complain(port, "ref_desc_sent"))
    model->descriptor_sent(seq, llid, length, flags, is_idle != 0, t_ps);
}

void ref_desc_corrupted(int port, int seq) {
  if (ref::PortModel *model = port_or_complain(port, "ref_desc_corrupted"))
    model->descriptor_corrupted(seq);
}

void ref_realtime(int port, long long rt_quanta_x65536) {
  if (ref::PortModel *model = port_or_complain(port, "ref_realtime"))
    model->realtime(rt_quanta_x65536);
}

void ref_rebase(int port) {
  if (ref::PortModel *model = port_or_complain(port, "ref_rebase"))
    model->rebase();
}

void ref_link_event(int port, int down, long long t_ps) {
  if (ref::PortModel *model = port_or_complain(port, "ref_link_event"))
    model->link_event(down != 0, t_ps);
}

void ref_fifo_write(int port, int address, int kind, int data) {
  if (ref::PortModel *model = port_or_complain(port, "ref_fifo_write"))
    model->fifo_write(address, kind, data);
}

void ref_fifo_read(int port, int address) {
  if (ref::PortModel *model = port_or_complain(port, "ref_fifo_read"))
    model->fifo_read(address);
}

void ref_counters_reset(int port, int open, long long t_ps) {
  (void)t_ps;
  if (ref::PortModel *model = port_or_complain(port, "ref_counters_reset"))
    model->counters_reset(open != 0);
}

void ref_record(int port, int llid, int channel, int start, int length,
                int count, long long t_ps) {
  if (ref::PortModel *model = port_or_complain(port, "ref_record"))
    model->record(llid, channel, start, length, count, t_ps);
}

void ref_notice(int port, int sub, int seq, int count, long long t_ps) {
  if (ref::PortModel *model = port_or_complain(port, "ref_notice"))
    model->notice(sub, seq, count, t_ps);
}

void ref_set_tolerance(int quanta) { ref::model().set_tolerance(quanta); }
void ref_set_mac_lead(int quanta) { ref::model().set_mac_lead(quanta); }

int ref_check_final(int port) {
  ref::PortModel *model = port_or_complain(port, "ref_check_final");
  return model == nullptr ? 1 : model->check_final();
}

int ref_errors() { return ref::model().errors() + bad_calls; }

int ref_pending(int port) {
  ref::PortModel *model = port_or_complain(port, "ref_pending");
  return model == nullptr ? -1 : model->pending();
}

long long ref_stat(int port, int which) {
  ref::PortModel *model = port_or_complain(port, "ref_stat");
  return model == nullptr ? -1 : model->stat(which);
}

int ref_llid_sent(int port, int llid) {
  ref::PortModel *model = port_or_complain(port, "ref_llid_sent");
  return model == nullptr ? -1 : static_cast<int>(model->llid_sent(llid));
}

void ref_llid_range(int port, int llid, int counter, long long *low,
                    long long *high) {
  int64_t from = 0;
  int64_t to = -1;
  ref::PortModel *model = port_or_complain(port, "ref_llid_range");
  if (model != nullptr && !model->llid_range(llid, counter, from, to)) {
    bad_calls++;
    std::printf("REF ERROR ref_llid_range called for llid %d counter %d\n", llid, counter);
    std::fflush(stdout);
  }
  *low = from;
  *high = to;
}

void ref_shape_profile(int port, int profile, int rate, int burst,
                       long long rt_quanta) {
  if (ref::PortModel *model = port_or_complain(port, "ref_shape_profile"))
    model->shape_profile(profile, rate, burst, rt_quanta);
}

void ref_shape_index(int port, int llid, int profile, long long rt_quanta) {
  if (ref::PortModel *model = port_or_complain(port, "ref_shape_index"))
    model->shape_index(llid, profile, rt_quanta);
}

void ref_shape_grant(int port, int channel, int llid, int quanta,
                     long long rt_quanta) {
  if (ref::PortModel *model = port_or_complain(port, "ref_shape_grant"))
    model->shape_grant(channel, llid, quanta, rt_quanta);
}

void ref_shape_flush(int port, long long rt_quanta) {
  if (ref::PortModel *model = port_or_complain(port, "ref_shape_flush"))
    model->shape_flush(rt_quanta);
}

int ref_shape_rate(int port, int profile) {
  ref::PortModel *model = port_or_complain(port, "ref_shape_rate");
  if (model == nullptr || profile < 0 || profile >= ref::shape::kProfiles) return -1;
  const ref::shape::Profile &entry = model->shape().profile_of(profile);
  return entry.shaped ? static_cast<int>(entry.rate) : 0;
}

int ref_shape_burst(int port, int profile) {
  ref::PortModel *model = port_or_complain(port, "ref_shape_burst");
  if (model == nullptr || profile < 0 || profile >= ref::shape::kProfiles) return -1;
  const ref::shape::Profile &entry = model->shape().profile_of(profile);
  return entry.shaped ? entry.burst : 0;
}

int ref_shape_recip(int port, int profile) {
  ref::PortModel *model = port_or_complain(port, "ref_shape_recip");
  if (model == nullptr || profile < 0 || profile >= ref::shape::kProfiles) return -1;
  const ref::shape::Profile &entry = model->shape().profile_of(profile);
  return entry.shaped ? (entry.exponent << 16) | entry.mantissa : 0;
}

int ref_shape_index_of(int port, int llid) {
  ref::PortModel *model = port_or_complain(port, "ref_shape_index_of");
  if (model == nullptr || llid < 0 || llid >= ref::shape::kLlids) return -1;
  return model->shape().index_of(llid);
}

void ref_shape_level_range(int port, int llid, long long rt_quanta,
                           long long *low, long long *high) {
  int64_t from = 0;
  int64_t to = -1;
  ref::PortModel *model = port_or_complain(port, "ref_shape_level_range");
  if (model != nullptr && !model->shape().level_range(llid, rt_quanta, from, to)) {
    bad_calls++;
    std::printf("REF ERROR ref_shape_level_range called for llid %d\n", llid);
    std::fflush(stdout);
  }
  *low = from;
  *high = to;
}

long long ref_shape_grants(int port) {
  ref::PortModel *model = port_or_complain(port, "ref_shape_grants");
  return model == nullptr ? -1 : model->shape().grants();
}

}  // extern "C"
